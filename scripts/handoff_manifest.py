#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : IR drop tables and the hand-off manifest
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

# An ir item reads "1.2 % (at most 1.9), 8.4 mV at INSTANCE (x, y)".
DROP_TEXT = re.compile(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)$")


def fail(message):
    print(f"ERROR {message}")
    print("handoff_manifest: FAIL")
    sys.exit(1)


def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if "verdict" not in report:
        fail(f"{path} gives no verdict")
    return report


def verdict_of(report):
    return str(report["verdict"]).strip() or "-"


# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------

def ir_table(arguments):
    rows = []
    for pair in arguments.runs:
        mode, separator, run = pair.partition("=")
        if not separator or not mode or not run:
            fail(f"'{pair}' is not MODE=RUN")
        report = read_report(run)
        items = report.get("checks", {}).get("ir", {}).get("items", [])
        rails = 0
        for item in items:
            match = re.match(r"^drop/(.+)$", item.get("name", ""))
            if not match:
                continue
            text = DROP_TEXT.match(item.get("text", ""))
            if not text:
                fail(f"the ir item of {match.group(1)} in {run} cannot be read: {item.get('text')}")
            percent, limit, millivolts, instance, x, y = text.groups()
            if float(percent) <= 0:
                fail(f"the ir item of {match.group(1)} in {run} gives no drop")
            rows.append([mode, match.group(1), millivolts, percent, limit, instance, x, y,
                         os.path.basename(os.path.normpath(run))])
            rails += 1
        if not rails:
            fail(f"{run}/report.json gives no drop of any rail")

    header = ["mode", "rail", "worst_mV", "drop_%", "limit_%", "at", "x_um", "y_um", "run"]
    write_table(arguments.out, header, rows)
    for row in rows:
        print(f"IR    {row[0]:<6} {row[1]:<4} worst drop {row[2]} mV, {row[3]}% (limit {row[4]}%) in {row[8]}")


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git cannot give the commit: {error}")
    return head + ("-dirty" if changes.strip() else "")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# An entry may name the input of its sign-off run that the file copies, and
# then the run's report must give that input the file's checksum.
def manifest(arguments):
    source = commit()
    reports = {}
    rows = []
    problems = []
    listed = set()
    for entry in arguments.entries:
        fields = entry.split(",")
        if len(fields) not in (4, 5) or not all(fields):
            fail(f"'{entry}' is not FILE,VIEW,CORNER_OR_MODE,RUN[,CHECKED_INPUT]")
        name, view, corner, run = fields[:4]
        checked = fields[4] if len(fields) == 5 else ""
        path = os.path.join(arguments.root, name)
        listed.add(os.path.normpath(name))
        if not os.path.isfile(path):
            problems.append(f"{path} is missing")
            continue
        if os.path.getsize(path) == 0:
            problems.append(f"{path} is empty")
            continue

        # A sign-off run must have left its report
        runs = [] if run.startswith("make:") else run.split("+")
        for name_of_run in runs:
            if name_of_run not in reports:
                reports[name_of_run] = read_report(os.path.join(arguments.runs, name_of_run))
        digest = checksum(path)
        if checked:
            if len(runs) != 1:
                fail(f"'{entry}' names a checked input but not one sign-off run")
            inputs = reports[runs[0]].get("inputs", {})
            if checked not in inputs:
                problems.append(f"{runs[0]} lists no input {checked}")
            elif inputs[checked] != digest:
                problems.append(f"{path} differs from the {checked} that {runs[0]} checked")
            else:
                print(f"PASS  {name} is the {checked} that {runs[0]} checked")
        verdict = "+".join(verdict_of(reports[name_of_run]) for name_of_run in runs) or "-"
        rows.append([name, view, corner, run, verdict, source, digest])

    # Every file in the level folders must be listed
    for level in sorted({name.split(os.sep)[0] for name in listed}):
        for directory, _, files in os.walk(os.path.join(arguments.root, level)):
            for file in files:
                name = os.path.normpath(os.path.relpath(os.path.join(directory, file), arguments.root))
                if name not in listed:
                    problems.append(f"{os.path.join(arguments.root, name)} is not listed")

    if problems:
        for problem in problems:
            print(f"ERROR {problem}")
        print(f"handoff_manifest: FAIL, {len(problems)} problems")
        sys.exit(1)

    header = ["file", "view", "corner_or_mode", "run", "verdict", "commit", "sha256"]
    write_table(arguments.out, header, rows)
    for run, report in sorted(reports.items()):
        print(f"RUN   {run:<14} SIGNOFF {verdict_of(report)}")
    print(f"handoff_manifest: {len(rows)} files at {source}, {arguments.out}")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def write_table(path, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    temporary = path + ".new"
    with open(temporary, "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(prog="handoff_manifest.py")
    commands = parser.add_subparsers(dest="command", required=True)

    ir = commands.add_parser("ir", help="worst drop of each rail from sign-off reports")
    ir.add_argument("--out", required=True)
    ir.add_argument("runs", nargs="+", metavar="MODE=RUN")
    ir.set_defaults(action=ir_table)

    files = commands.add_parser("manifest", help="checksums, runs and commit of the hand-off files")
    files.add_argument("--root", required=True)
    files.add_argument("--runs", required=True, help="folder of the sign-off runs")
    files.add_argument("--out", required=True)
    files.add_argument("entries", nargs="+", metavar="FILE,VIEW,CORNER_OR_MODE,RUN")
    files.set_defaults(action=manifest)

    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
