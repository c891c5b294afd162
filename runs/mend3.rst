..
   ---------------------------------------------------------------------------
   mend3.rst    Capture mend: release 3.1 routed and signed off, release 1.3
   ---------------------------------------------------------------------------

=====================================================
Run ``mend3``: releases 3.1 and 1.3 of the capture mend
=====================================================

Run ``mend3`` follows run ``mend2`` (``mend2.rst``), whose 3.1 layout
stopped after the second database round of the routing recipe with one
short on a net of the mend. It routes 3.1 to the end and signs it off, and
rebuilds the 1.x chain to lay out and sign off release 1.3. Both pass:
SIGNOFF PASS for ``rpe_3_1`` (section 2) and ``rpe_1_3`` (section 5). Every step ran
at twelve threads on this machine (15 cores, 47 GB), with no two detailed
routers at once.

1. Release 3.1: the short of round 2
====================================

The short of round 2 lies on M2 at (12.595, 77.328) um, between the
``B`` and ``A1`` inputs of one AOI21x1, ``_114078_``, two pins 54 nm apart.
``_048884_`` (to ``B``) was a routed net released by a marker of round 1
and routed again in round 2; ``_000786_`` (to ``A1``, the ``QN`` of
``hold_ref[31]`` of path 0) was held with its released wires. In
iterations 0 and 1 the router leaves a routed net's wires in place, so the
access that it chose for ``B`` met the held access of ``A1`` and stayed
there. Round 2 wrote ``_000786_`` to the released list, so a third round
routes both nets together.

The recipe (``eco/mend.mk``) now allows four database rounds instead of two,
each with the routed nets of the earlier rounds' markers. Rounds 1 and 2 of
run ``mend2`` were left as they were, and the third round was run by hand on
that state with the recipe's commands, followed by the comparison, the
final report and the GDS:

=================================  ======  ================================================
Step                               Time    Result
=================================  ======  ================================================
database round 3                   19 m    23 nets routed again, 7 of them released by
                                           earlier markers; 0 markers on nets of the mend,
                                           205 on other nets as released; peak 37.7 GB
comparison with the released DEF   3 s     68 nets of the mend routed, 87,363 others as
                                           released, 80 of them without their TAPER marks
final report and GDS               4 m
=================================  ======  ================================================

Release 2.1 is unchanged by the four rounds: its first round left no marker
on a net of the mend, so its recipe stops there as before.

2. Release 3.1: views and sign-off
==================================

``make mend31-handoff`` wrote the views; ``rpe.lef`` equals the 3.0 LEF
byte for byte, and the models differ from 3.0's only in delays, by up to
0.22 ps in the first table rows. ``rpe.lef``, ``rpe_slow.lib`` and
``rpe_fast.lib`` are in ``handoff/3.1/``. The spare map of this run is
``reports/spare_map_mend3_3_1.txt`` (33 spare cells, 61 nets touched) and the
picture ``layout_fast31.png`` (reused spares in red).

The first ``make -k -j2 mend31-full-signoff mend31-own-checks NUM_CORES=12
SIGNOFF_FLAGS=--record`` started before the views were copied to
``handoff/3.1/`` and gave SIGNOFF FAIL with 29 passed: only ``rebuilt``
failed, on the missing ``handoff/3.1/rpe.lef``. All twelve own checks of 3.0
pass on the 3.1 database (``reports/own_checks_mend3_3_1.txt``): insertion 310.4
and 224.3 ps and window 49.3 and 51.5 ps at SS and FF, 62 spare flops,
hold buffers 3.14%, SLVT 9.25%, M7 reservation 0 overlaps.

The same command, run again once the views were in place (``signoff run
signoff/rpe_3_1.toml -j 12 --record --out build/signoff/fast31``, the
recipe of ``make mend31-full-signoff``), gave **SIGNOFF PASS**
(``reports/signoff_mend3_rpe_3_1.txt``):

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 138 s
   PASS  frozen       7 of 7 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  drc          3 of 3 items passed, 1148 s
   SIGNOFF PASS rpe_3_1: 30 passed; not applicable: antenna, levels,
   faults, record

``frozen`` counts 0 cells added, removed, resized or moved and 128 nets
routed again. Setup is +11.1 ps at SS in function mode and hold +0.7 ps at
FF; the 3.0 layout that the mend starts from, that of run ``fast2``, has
+11.1 and +1.4 ps (``fast2.rst``). The worst hold endpoint is in the
corrector (``u_corrector.u_product.g_product.u_k2.z[14]``), outside the
capture unit. Among the routed nets that earlier markers released are two
clock nets of gated clocks, ``clknet_0_u_capture.g_path[1].gated_clk_copy1``
and ``clknet_0_u_evaluator.u_power_unit.gated_clk``, routed again by the
flow's router with their non-default rule; the cause of the 0.7 ps of hold
was not traced. Power is 95.19 mW and wire length 548,405 um (the ``rpe_fast``
rows of run ``pass14``: 95.15 mW, 546,661 um). The 16 record rows are in
``signoff.csv`` (``rpe_3_1``); the second run wrote the same figures as the
first.

The release run, ``signoff run signoff/rpe_3_1.toml --release -j 6`` at
``a73a92b`` on this build, gave **SIGNOFF PASS** with 31 passed, ``record``
among them, and antenna, levels and faults with nothing to judge
(``reports/signoff_mend3_rpe_3_1_release.txt``), in 37 min beside the CI run.

Not run: a clean ``make signoff-3-1`` from a fresh clone, which rebuilds
3.0 first and runs the whole recipe in one go.

3. Release 1.3: the 1.x chain rebuilt
=====================================

The 1.0 flow was taken from its global route, built on this machine in the
``a274ef5`` checkout, whose RTL, flow and constraints equal those of this
commit; its results were dated after the sources so that the flow resumed
there. The chain then ran stage by stage, each heavy stage alone:

=================================  ======  ================================================
Step                               Time    Result
=================================  ======  ================================================
``make eco`` (1.0 route, ECO)      65 m    setup 40.4 ps, hold 5.3 ps in the ECO session,
                                           as run ``pass4``
``make eco-synth eco-layout``      53 m    1.1 ECO; setup 40.6 ps, hold 4.4 ps (FF) in its
                                           session, as run ``eco1``
``make metal-synth metal-layout``  21 m    1.2 metal change; 21 touched nets as routed,
                                           91,246 others as released
``make mend-synth13``              3 m     the mended synthesis that the 1.3 patch must
                                           equal
=================================  ======  ================================================

``make handoff``, ``make eco-handoff`` and ``make metal-handoff`` then wrote
the 1.0, 1.1 and 1.2 views. ``make release-check`` gave 22 of 24 equal:
the final netlists and DEF files of 1.0 and 1.1 and all eighteen of their
views (GDS, LEF, netlists, SPEF, Liberty and SDC) equal the committed
digests (``tests/release/checksums.txt``), and the two ``6_final.odb``
files do not, by their bytes. The cause of the database difference was not
traced; the databases were not compared object by object. The 1.2 views
``rpe.lef``, ``rpe_slow.lib`` and ``rpe_fast.lib`` equal the committed
``handoff/1.2`` files byte for byte, so the 1.2 layout that the mend starts
from is the released one as far as those views and the 1.0 and 1.1 DEF
files show it.

4. Release 1.3: layout
======================

``make mend13-layout NUM_CORES=12`` ran the recipe of four database rounds
on the rebuilt 1.2 database in one go (03:10 to 04:28):

=================================  ======  ================================================
Step                               Time    Result
=================================  ======  ================================================
gate patch and global routes       2 m     31 spares of clusters near the capture unit
                                           (path 0 at x1y1, path 1 at x0y2), 56 nets
                                           touched
scratch routing                    3 m     56 nets, 0 violations left
splice and its check               10 m    91,242 other nets as released; 8 markers on 8
                                           touched nets (corner spacing on M2 and M3)
database round 1                   20 m    8 nets; 3 markers on nets of the mend (2 metal
                                           spacing with the correlator's clock net
                                           ``clknet_0_u_correlator.g_lane[0].gated_clk_copy1``,
                                           1 short), 82 on other nets; 2 routed nets
                                           released
database round 2                   20 m    12 nets; 1 short between ``_000781_`` and the
                                           held ``_008434_``, 81 on other nets; 1 routed
                                           net released
database round 3                   20 m    13 nets, 3 of them released; 0 markers on nets
                                           of the mend, 81 on other nets as released; peak
                                           38.6 GB
comparison with the released DEF   10 s    59 nets of the mend routed, 91,239 others as
                                           released, 44 of them without their TAPER marks
final report and GDS               4 m
=================================  ======  ================================================

The released nets are ``_044055_``, the clock net above and ``_008434_``;
the clock net keeps its non-default rule. The spare map is
``reports/spare_map_mend3_1_3.txt`` and the picture ``layout_eco13.png``.

5. Release 1.3: views and sign-off
==================================

``make mend13-handoff-update`` wrote the views and copied ``rpe.lef``,
``rpe_slow.lib`` and ``rpe_fast.lib`` to ``handoff/1.3/``; ``rpe.lef``
equals the 1.2 LEF byte for byte. ``make -k -j2 mend13-full-signoff
mend13-own-checks NUM_CORES=12 SIGNOFF_FLAGS=--record`` then gave
**SIGNOFF PASS** (``reports/signoff_mend3_rpe_1_3.txt``):

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 209 s
   PASS  slack        45 of 45 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 687 s
   PASS  drc          3 of 3 items passed, 1229 s
   SIGNOFF PASS rpe_1_3: 30 passed; not applicable: antenna, levels,
   faults, record

``frozen`` counts 0 cells added, removed, resized or moved and 77 nets
routed again. Setup is +40.0 ps at SS in function mode and hold +3.6 ps
(``shift``, FF), against +40.6 and +3.6 ps for release 1.2 (its
``rpe_metal`` rows); power 86.31 mW and wire length 588,758 um (1.2: 86.31
mW, 587,865 um). The 16 record rows are in ``signoff.csv`` (``rpe_1_3``).
All nine own checks of 1.2 pass on the 1.3 database with 1.2's figures
(``reports/own_checks_mend3_1_3.txt``): insertion 329.2 and 228.4 ps and
window 63.5 and 48.3 ps at SS and FF, hold buffers 2.96%, SLVT 16.03%, M7
reservation 0 overlaps. The sign-off and own checks took 22 min.

Not run: a clean ``make signoff-1-3`` from a fresh clone in one go (this
run resumed the 1.0 flow from a global route built in another checkout,
and ran the chain's stages as separate commands), and the release run
(``--release``). The ``metal-paths`` report of 1.2 has no counterpart for
the mend.
