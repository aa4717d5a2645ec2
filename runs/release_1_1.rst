==================
Release 1.1 Record
==================

1. Runs
=======

Release 1.1 is commit 408a604, the layout of sign-off run 03 with the
tile outline of 73.44 x 36.72 um and the column of 83.808 x 428.22 um. It
supersedes release 1.0, whose outlines were larger. The release bars of the
four configurations were run with ``signoff run ... --release`` on the clean
build of sign-off run 03, each into its own folder under ``build/release``,
beside that build's checks. The lock check applied and passed in each run.

.. code-block:: text

   SIGNOFF PASS tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile-shift: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS column-func: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS column-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2. Figures
==========

The release runs gave the figures below, equal to those of the sign-off
runs of the same build. Only the tile's mutant scores differ, 96.7% of all
mutants and 95.0% of the control mutants against 100%, because the release
bars count what the design's own bench kills alone.

.. table::

   ====================================  ==============  ==============  ==============  ==============
   Figure                                tile-func       tile-shift      column-func     column-shift
   ====================================  ==============  ==============  ==============  ==============
   setup slack func, SS (ps)             +32.0           +32.0           +23.6           +23.6
   hold slack func, SS / FF (ps)         +7.5 / +7.1     +7.5 / +7.1     +34.5 / +9.4    +34.5 / +9.4
   setup slack shift, SS (ps)            +102.3          +102.3          +393.4          +393.4
   hold slack shift, SS / FF (ps)        +7.5 / +7.1     +7.5 / +7.1     +32.4 / +9.4    +32.4 / +9.4
   power (mW)                            7.757           2.388           79.962          23.983
   static IR drop (% of supply)          0.266           0.077           1.411           0.443
   die area (um2)                        2,696.7         2,696.7         35,888.3        35,888.3
   cell area (um2)                       1,501.0         1,501.0         4,443.2         4,443.2
   instructions per cycle                20.000          20.000          20.000          20.000
   ====================================  ==============  ==============  ==============  ==============

3. Hand-off Views
=================

``make handoff`` in the same build wrote 36 files, 18 for each level, into
``build/handoff`` with ``build/handoff/MANIFEST``, from the build's plain
sign-off runs, at commit 408a604 with no local change (sign-off run 03,
section 7). The worst static drop of each rail is listed below.

.. table::

   ======  =====  ============  ============  ===========  ============
   Level   Mode   VDD drop      VSS drop      Limit        Run
   ======  =====  ============  ============  ===========  ============
   tile    func   0.266%        0.263%        0.5%         tile-func
   tile    shift  0.077%        0.077%        0.5%         tile-shift
   column  func   1.411%        1.344%        1.9%         column-func
   column  shift  0.443%        0.401%        1.9%         column-shift
   ======  =====  ============  ============  ===========  ============

4. CI
=====

``.ci/run`` passed on a fresh clone of commit 22bd43f, with an empty HOME,
in 8 min 20 s. The commits after 408a604 change documents alone.

5. Open Items
=============

No sign-off item is open, and ``signoff/pending`` is empty. The open
engineering items are those of the README's status section, each with its
figure in sign-off run 03.
