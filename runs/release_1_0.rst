==================
Release 1.0 Record
==================

1. Runs
=======

Release 1.0 was built from a fresh clone of commit e2adc6f, beside the
project's home folder so that the lock check applies, with an empty build
folder. ``make signoff`` rebuilt both levels from RTL, ran the four sign-off
configurations, wrote the hand-off views and ran the project's checks. The
release bars of the four configurations were run on the same build with
``signoff run ... --release``, each into its own folder under
``build/release``, the tile's beside the column's layout flow and the
column's beside the column's sign-off runs. The verdicts are listed below.

.. code-block:: text

   SIGNOFF PASS tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile-shift: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS column-func: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS column-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check applied and passed in each run. The column's release runs
were started with ``-j 6`` so that their timing sessions and those of the
column's ``make signoff`` runs fitted in memory together; a first attempt
without it ran the host out of memory (sign-off run 02, section 7).

2. Figures
==========

The release runs gave the figures below, equal to those of the sign-off
runs of the same build.

.. table::

   ====================================  ==============  ==============  ==============  ==============
   Figure                                tile-func       tile-shift      column-func     column-shift
   ====================================  ==============  ==============  ==============  ==============
   setup slack func, SS (ps)             +33.4           +33.4           +70.5           +70.5
   hold slack func, SS / FF (ps)         +30.4 / +7.7    +30.4 / +7.7    +35.2 / +8.4    +35.2 / +8.4
   setup slack shift, SS (ps)            +180.3          +180.3          +409.4          +409.4
   hold slack shift, SS / FF (ps)        +30.4 / +7.7    +30.4 / +7.7    +35.2 / +11.1   +35.2 / +11.1
   power (mW)                            7.942           2.484           82.983          25.303
   static IR drop (% of supply)          0.276           0.086           1.400           0.439
   die area (um2)                        2,776.6         2,776.6         36,396.6        36,396.6
   cell area (um2)                       1,549.7         1,549.7         4,683.9         4,683.9
   instructions per cycle                20.000          20.000          20.000          20.000
   ====================================  ==============  ==============  ==============  ==============


3. Hand-off Views
=================

``make handoff`` wrote 36 files, 18 for each level, into ``build/handoff``
(GDS, LEF, Liberty at SS, TT and FF, the scan-inserted netlist, SPEF of each
corner, SDC of func, shift and capture, the chain definitions, four IR maps
and the worst drop of each rail), and ``build/handoff/MANIFEST`` with their
checksums:

.. code-block:: text

   PASS  tile/icu_tile.gds is the build/flow_tile/views/icu_tile.gds that tile-func checked
   PASS  column/icu_column.gds is the build/flow_column/icu_column.gds that column-func checked
   RUN   column-func    SIGNOFF PASS
   RUN   column-shift   SIGNOFF PASS
   RUN   tile-func      SIGNOFF PASS
   RUN   tile-shift     SIGNOFF PASS
   handoff_manifest: 36 files at e2adc6fcdf29f123da960addc1a5ea44cd8d5e5a-dirty, build/handoff/MANIFEST

The manifest names the release runs under ``build/release``: at the time it
was written the column's two runs of ``make signoff`` were still running,
so its run folder was pointed there, and the clone was marked dirty by that
edit and by the flat timing script of commit 6111a92. The worst static drop
of each rail, from the release runs, is listed below; the IR maps in
``doc/images`` were drawn again from the same runs.

.. table::

   ======  =====  ============  ============  ===========  ===========
   Level   Mode   VDD drop      VSS drop      Limit        Run
   ======  =====  ============  ============  ===========  ===========
   tile    func   0.276%        0.265%        0.5%         tile-func
   tile    shift  0.085%        0.086%        0.5%         tile-shift
   column  func   1.400%        1.318%        1.9%         column-func
   column  shift  0.439%        0.431%        1.9%         column-shift
   ======  =====  ============  ============  ===========  ===========


4. CI
=====

``.ci/run`` passed on a fresh clone of commit e2adc6f, with an empty HOME,
in 5 min 36 s; the commits after it change documents alone.

5. Open Items
=============

No sign-off item is open, and ``signoff/pending`` is empty. The open
engineering items are those of the README's release section, each with
its figure in sign-off run 02.
