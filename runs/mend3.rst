..
   ---------------------------------------------------------------------------
   mend3.rst    Capture mend: release 3.1 routed and signed off, release 1.3
   ---------------------------------------------------------------------------

=====================================================
Run ``mend3``: releases 3.1 and 1.3 of the capture mend
=====================================================

Run ``mend3`` follows run ``mend2`` (``mend2.rst``), whose 3.1 layout
stopped after the second database round of the routing recipe with one
short on a net of the mend. It routes 3.1 to the end, signs it off, and
rebuilds the 1.x chain to lay out and sign off release 1.3. Every step ran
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
``reports/spare_map_mend3.txt`` (33 spare cells, 61 nets touched) and the
picture ``layout_fast31.png`` (reused spares in red).

The first ``make -k -j2 mend31-full-signoff mend31-own-checks NUM_CORES=12
SIGNOFF_FLAGS=--record`` started before the views were copied to
``handoff/3.1/`` and gave SIGNOFF FAIL with 29 passed: only ``rebuilt``
failed, on the missing ``handoff/3.1/rpe.lef``. All twelve own checks of 3.0
pass on the 3.1 database (``reports/own_checks_mend3.txt``): insertion 310.4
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

Not run: a clean ``make signoff-3-1`` from a fresh clone, which rebuilds
3.0 first and runs the whole recipe in one go, and the release run
(``--release``).
