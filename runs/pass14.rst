..
   ---------------------------------------------------------------------------
   pass14.rst    First make signoff-fast of release 3.0
   ---------------------------------------------------------------------------

=============================================
Run ``pass14``: first ``make signoff-fast``
=============================================

Run ``pass14`` is one uninterrupted ``make signoff-fast NUM_CORES=12
SIGNOFF_FLAGS=--record`` from a clean clone of ``38b1661`` beside the lock,
with an empty build folder and an empty HOME. It built release 3.0 from the
3.0 source copy to GDS and views, signed off ``rpe_fast`` and ran every own
check on the 3.0 database, in 2 h 34 min 33 s at a peak resident set of
39.3 GB (``/usr/bin/time -v``), with exit status 2. The sign-off gave
SIGNOFF FAIL with 28 checks passed and one failed, ``rebuilt``, since no
3.0 view was committed yet. Its views were then committed to
``handoff/3.0/`` and its ``record`` rows to ``runs/signoff.csv``
(``911b6a0``), and the release run on the same build followed (section 4).

1. Stages
=========

The table below gives the figures of each stage at SS in the ``func`` mode.
Clock figures up to the ECO are the tree scripts' estimates.

==================  ==========================================================
Stage               Figures
==================  ==========================================================
Synthesis           87,982 cells, 11,009.2 um2, 51.79% of the core
Placement           +20.9 ps before the repair, +40.2 ps after it (4 cells
                    swapped to a faster threshold voltage); 31 spare
                    clusters; 8 chains of 1,381 and 1,382 flops
Clock tree          10,779 flops on 1,156 leaves; insertion 361.0 ps, window
                    63.8 ps at SS; setup +22.0 ps, hold +15.0 ps after
                    repair, 4,923 hold buffers
Global route        13.27% of the resources, no overflow; setup -37.4 ps
                    before repair, +16.1 ps after; 248 hold buffers
Detailed route      40 min 43 s at twelve threads, peak 36.4 GB; 0
                    violations
ECO, shift mode     hold -38.6 ps before, +10.0 ps after 23 hold buffers
ECO, function mode  setup +6.1 ps, hold -10.0 ps before; 5 hold buffers,
                    every signal net routed again in round 1, none changed in
                    round 2; setup +7.5 ps, hold +2.7 ps (FF) after
==================  ==========================================================

Stages up to global route equal those of run ``fast1`` figure for figure.
The table below lists the endpoints under +30 ps on the final database, read
with the flow's SPEF by ``fast/scripts/cost_paths.tcl``.

==========  =========================  =========  ================  =====  ==================================================================================================
Unit        Path class                 Endpoints  Worst slack (ps)  Depth  Worst path
==========  =========================  =========  ================  =====  ==================================================================================================
power unit  fam first stage (squares)  13         12.8              10-15  u_evaluator.u_power_unit.u_square_im.negate_q[1] to u_evaluator.u_power_unit.u_square_im.sum_q[11]
ring node   input port (scan_in)       1          24.2              4      scan_in[3] to u_ring_node.early_data[0]
correlator  accumulate                 1          27.4              18     u_correlator.g_lane[1].sum_im[1] to u_correlator.g_lane[1].sum_im[42]
==========  =========================  =========  ================  =====  ==================================================================================================

2. Sign-off
===========

The lines below are the sign-off's verdicts
(``runs/reports/signoff_pass14_rpe_fast.txt`` holds them in full).

.. code-block:: text

   PASS  slack        45 of 45 items passed, 237 s
   PASS  clocks       16 of 16 items passed, 610 s
   PASS  ir           2 of 2 items passed, 1398 s
   PASS  drc          3 of 3 items passed, 1339 s
   ERROR rebuilt      0 of 1 items passed
           error run: rebuilt.committed: there is no file handoff/3.0/rpe.lef
   SIGNOFF FAIL rpe_fast (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The table below gives the main figures, each from the sign-off's report.

=====================================  ===================================================
Figure                                 Value
=====================================  ===================================================
Setup, ``func`` SS                     +11.3 ps (``scan_in[3]`` to ``u_ring_node``)
Output setup, ``func`` SS              +49.5 ps (``res_data[56]``)
Hold, ``func`` FF                      +0.5 ps (``scan_in[1]`` to ``u_correlator``)
Port registers from the mean arrival   17.0 ps at SS, 19.4 ps at FF (at most 45.45 ps)
Clock-pin slew at TT                   37.3 ps (at most 60 ps)
Power at the workload                  95.2 mW
Static IR drop                         1.52% VDD, 1.53% VSS (10.7 mV), at the gain SRAM
Grid pass                              132,153 cycles (1,081 over 131,072)
Wire                                   546.7 mm
=====================================  ===================================================

3. Own checks
=============

Eleven of the twelve own checks passed (``runs/reports/own_checks_pass14.txt``).
The clock-arrival table is ``runs/clock_arrival_pass14.rpt``: insertion
313.9 ps and window 50.4 ps at SS, 225.6 ps and 51.9 ps at FF. Hold buffers
are 3.14% of the cell area and SLVT cells 9.25% of the cells. The scan-shift
simulation passes through all eight chains of the final netlist.

The spare-clock check fails at TT. Two spare flops of window x6y4 arrive at
255.5 and 255.6 ps, 0.4 ps after the latest of the other 10,995 flops (255.2
ps), although their slew (15.2 ps) is under the others' 37.3 ps. At SS one
of them is the latest clock pin of the block and sets its insertion (313.9
ps). The check passes at SS and FF. It stays a listed miss until the spare
flops of that window take an earlier leaf.

4. Release run
==============

With the views and rows committed (``911b6a0``), ``signoff run
signoff/rpe_fast.toml --release -j 12`` ran on this build in the clone beside
the lock and gave SIGNOFF PASS in 20 min 39 s at a peak of 12.5 GB
(``runs/reports/signoff_pass14_release.txt``):

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        45 of 45 items passed, 187 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rpe_fast: 30 passed; not applicable: frozen, antenna, levels, faults

5. Not checked
==============

The run repeats no earlier layout, so nothing shows yet that a second clean
``make signoff-fast`` gives the same views. Hold at FF has 0.5 ps of margin
on a scan input port in function mode.
