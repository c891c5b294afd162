..
   ---------------------------------------------------------------------------
   clock_tree_base.rst    Clock tree, SRAM taps and hold repair of run base
   ---------------------------------------------------------------------------

=====================================
Run ``base``: clock tree and repair
=====================================

The clock tree of run ``base`` was built from its placed database (commit
``024b530`` for the clock-tree stage) with SLVT buffers (``BUFx16f`` root,
``BUFx12f``, ``BUFx8`` and ``BUFx4``), the clock wire estimated on M5 and the
22 SRAM clock pins taken off the tree. The tree builder put the nine clock
gates on a tree of their own and the 2,689 free flops on a register tree::

   [INFO CTS-0011]  Clock net "clk" for macros has 9 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2689 sinks.
   [INFO CTS-0019]  Total number of sinks after clustering: 329.

1. Arrival by flop group
========================

Arrivals at SS, from placement parasitics after the tree, are given below for
each group of ``clk`` (a group is the flops behind one clock gate, or the free
flops).

=================================  =====  =========  ==========  =========
Group                              Flops  Min (ps)   Mean (ps)   Max (ps)
=================================  =====  =========  ==========  =========
free flops                         2689   273.9      324.1       391.5
capture path 0                     248    294.0      309.5       320.5
capture path 1                     248    255.8      271.9       290.1
corrector                          682    309.5      314.4       320.0
correlator lane 0                  820    276.9      288.8       303.7
correlator lane 1                  820    290.4      323.6       337.2
evaluator lane 0                   1557   287.7      307.3       326.1
evaluator lane 1                   1557   310.8      316.8       335.3
power unit                         619    317.2      323.6       351.9
tracker                            562    322.3      327.0       332.7
``ring_clk`` flops                 281    93.9       95.9        97.7
=================================  =====  =========  ==========  =========

The window over all ``clk`` flops is 135.7 ps (255.8 to 391.5 ps) against the
80 ps target, and the insertion delay is 391.5 ps against 350 ps. The free
flops alone span 117 ps. Their latest sinks lie at the east edge (x 272 to
287 um, next to the steering banks), behind level-8 buffers that drive 16 to
21 loads; the earliest lie near the die centre. The gated groups stay within 15
to 47 ps each, and their means within 55 ps of each other.

Two trees were built from the same placement to test the cause, without
repair. Neither changed the picture, so the spread comes from the H-tree's
branches over a floorplan whose east third is steering SRAMs, not from the
clustering:

==================================================================  ===========  ===========
Tree builder settings                                               Free flops   All ``clk``
==================================================================  ===========  ===========
as run (default clustering)                                         273.9-391.5  255.8-391.5
``-sink_clustering_size 10 -sink_clustering_max_diameter 30``       273.3-378.1  273.3-378.1
``-obstruction_aware -sink_clustering_levels 2``                    274.9-390.0  269.8-390.0
==================================================================  ===========  ===========

A tree of the flow's own (a placed trunk and taps, as the specification's
floorplan section plans) is the next step for the window.

2. SRAM clock taps
==================

Each SRAM clock pin was hung on a ``BUFx4`` of its own, fed from the tap whose
arrival was to put the pin 45 ps ahead of the register mean (315 ps). The run
placed each buffer at the pin, inside the macro, so legalization moved it after
the taps had been chosen, and the leads came out between -100 and +133 ps:

========================  ==========  ========================
SRAM                      Pin (ps)    Lead on the mean (ps)
========================  ==========  ========================
``u_weight_sram_1``       433.6       -100.0
``u_weight_sram_0``       407.5       -73.9
``u_capture_sram_2``      200.8       +132.8
``u_gain_sram``           208.1       +125.5
others (18)               225 to 376  -42 to +108
========================  ==========  ========================

A later trial on the same tree (not used in this run) placed each buffer
legally outside the pin edge first. It showed that the buffer and its wire take
about 57 ps, not the 20 ps first guessed, and that the east SRAMs have only late
leaves within 60 um. Allowing any tap at 0.05 ps per um and keeping the best
tap seen gave leads of -44 to +80 ps, still outside 40 to 50 ps, because each
reconnection moves the register mean and the neighbouring arrivals. The SRAM
lead stays a miss of this run.

3. Repair after the tree
========================

The post-tree hook sourced the constraints with the tree built and repaired
setup and hold at both corners (hold margin 15 ps)::

   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0046] Found 3921 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10230 hold buffers.
   worst slack max 2.84
   worst slack min 8.95

Most hold endpoints were scan inputs, where neighbouring flops of a chain sit
on branches up to 130 ps apart, and SRAM inputs.

4. Global routing
=================

Global routing had no overflow (14.7% of the M2 to M7 resources used, 761 mm
of wire), so the placement's congestion estimate of 1.06 was pessimistic. The
flow's repair on global-route parasitics then stalled::

   [INFO RSZ-0046] Found 972 endpoints with hold violations.
   ...  840 |  0 | 1244 | ... | -30.847 | -339.387 | u_capture.g_path[0].hold_fb[5]$_DFFE_PP_/SI

From pass 200 to pass 840 it added 800 buffers with the hold TNS fixed at
-339.4 ps, so the stage was stopped and run again without that repair
(``SKIP_INCREMENTAL_REPAIR``), leaving timing to the ECO stage on the routed
database with extracted parasitics.
