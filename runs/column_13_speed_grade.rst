=============================================
Column Run 13: Speed Grade at 1.2 GHz
=============================================

1. Port Budgets in the Flow and at Sign-off
===========================================

On release 1.3 the column's last hold repair read +73.6 ps at SS on its
worst setup path, ``fetch_valid[4]`` to ``credits[2]`` of channel 4, and
sign-off +61.5 ps on the same layout. The path was timed again on release
1.3's final database in sessions of the router's timer, with the parasitics
that the flow extracted and those of sign-off, as listed below.

.. table::

   ===================================================  ==========  =====================
   Session                                              Slack (ps)  Reference at SS (ps)
   ===================================================  ==========  =====================
   sign-off, one corner, sign-off's parasitics          +61.5       545.2
   one corner, sign-off's parasitics                    +63.9
   one corner, the flow's parasitics                    +62.4       540.3
   two corners, the flow's parasitics                   +60.3       542.4
   two corners, constraints read before the parasitics  +73.6       529.1
   ===================================================  ==========  =====================

Only the last session gives the repair's figure, and it gives it exactly.
The ECO script read the constraints before it extracted the routed wires,
so the register nearest the mean clock arrival, from which every port
budget counts, was chosen on the wires of the routing stage. After
extraction that register's clock came 13.3 ps before the mean, and every
input budget read that much kinder. The register that two corners choose
together is not the cause: on release 1.3 it lay 0.15 ps from sign-off's
at SS. The tree repair after CTS and the tile's ECO read their constraints
before their wires in the same way.

Each repair now reads the constraints once its wires are in place: after
``estimate_parasitics`` after the tree, and after extraction on the routed
database. With both corners loaded, the port budgets also count from a
register no kinder than sign-off's reference at either corner: for inputs
one that is no earlier at SS and no later at FF, and for outputs the mirror
image. On the final columns of attempts B and C (section 2) the repair's own reading of
the core inputs (``eco_inputs.rpt``) and sign-off's agree as below.

.. table::

   ==================================================  ========  ========
   Path at SS, 833 ps                                  Flow      Sign-off
   ==================================================  ========  ========
   ``sync_notify`` to ``release_now[12]`` (attempt B)  +38.5     +38.5
   ``fetch_valid[2]`` to credits of channel 2 (B)      +40.3     +40.7
   ``fetch_valid[18]`` to credits of channel 18 (C)    +34.7     +36.5
   ==================================================  ========  ========

The tile's router reads its latch outputs into ``scan_up_out`` about 27 ps
more pessimistic than sign-off (+7.6 against +34.1 ps at 833 ps). With the
same parasitics it took the reference register's arrival for the output
budget 17 ps earlier than sign-off's timer does, which looks like the early
arrival; this was not traced further. It errs on the safe side and was
left.

2. Attempts
===========

Both levels were built from RTL at 833 ps, the RTL unchanged. Figures are
sign-off's (``--only slack``) on each attempt's final databases, and flat
timing's for the offset of tile 0 from the base's launching registers.

.. table::

   =======  ====================================================  ==============  ==============  ============  =============
   Attempt  Change                                                Tile setup SS   Column setup    Column hold   Offset SS/FF
                                                                  833 / 1000 ps   833 / 1000 ps   worst (ps)    (ps)
   =======  ====================================================  ==============  ==============  ============  =============
   A        release 1.3's flow, constraints at the grade          +34.9 / +61.6   +34.7 / +125.4  -2.5          not run
   B        budgets' reference chosen on the repair's wires       +34.1 / +57.8   +38.5 / +113.6  +2.2          -24.8 / -8.3
   C        B without the base stage after the tree               +34.1 / +57.8   +36.5 / +128.3  +3.1          +1.3 / +6.5
   =======  ====================================================  ==============  ==============  ============  =============

In attempt A the last repair padded ``sync_notify`` into the release
register short of sign-off's hold by 2.5 ps at FF in capture and 0.5 ps in
shift, on the kinder budgets of section 1. Attempt B met hold everywhere,
but at 833 ps the tree builder left the base's launching registers 26 ps
after tile 0 at SS in its own estimate, and release 1.3's BUFx16f stage
after the base's leaf, added for a tree that left them early, made that
worse: flat timing put tile 0 24.8 ps before them at SS, over the 20 ps
bound. Attempt C drops the stage, which took 31.3 ps at SS and 15.5 ps at
FF, and meets both offset bounds.

Synthesis at 833 ps mapped the base's intake, queue and issue logic for
the shorter cycle, so the classes that release 1.3's margins predicted to
miss (queue read pointer to issue word, fetch inputs to the credit
counter, flat setup between registers) met the grade without a change of
RTL, sizing by hand or placement. The column took 2.05% SLVT cells and the
tile none (``make check-cells``, sign-off run 06).

3. Still Open
=============

The fetch inputs' worst path, into the credit counter of channel 18, still
carries two hold cells (a BUFx4 and a BUFx2, 68.8 ps at SS) and meets
+36.5 ps at 833 ps. In the tile the router reads the eight latch paths into
``scan_up_out`` 27 ps worse than sign-off, so its own figure for the tile
understates the margin.
