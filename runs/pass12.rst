..
   ---------------------------------------------------------------------------
   pass12.rst    The derivative's two ECO sessions on run pass10's build
   ---------------------------------------------------------------------------

===================================================================
Run ``pass12``: the shift- and function-mode ECO of 2.0, sign-off
===================================================================

Run ``pass12`` is ``make signoff-compact NUM_CORES=12`` in the clone of run
``pass10``, on its build, with the ECO stage of ``211b98a``: the shift-mode
session of the derivative's own (``compact/scripts/eco_shift.tcl``: fast
corner alone, parasitics read before the SDC, repair to 10 ps) ahead of the
function-mode session of run ``pass11``. Every stage up to the routed
database is run ``pass10``'s (the flow inputs of the clone equal those of
``211b98a`` but for the two ECO scripts and the ECO stage's lines of
``compact/Makefile``), so only the ECO stage, the views, the sign-off and
the own checks ran: 1 h 3 min at a peak resident set of 35.6 GB.

1. ECO
======

=====================  ===================================================
Step                   Figures
=====================  ===================================================
Shift mode             hold -33.7 ps at FF before, +10.6 ps after repair
                       (31 buffers, new nets unextracted)
Round 1                setup +16.9 ps, hold +7.3 ps, 7 slew and
                       capacitance violations; 62 nets changed; the wires
                       of 90,703 signal nets routed again: 24,477
                       violations in the first iteration, 0 after the
                       eighth; 598.7 mm, 895,202 vias
Round 2                setup +23.7 ps, hold +7.3 ps, no violation; no net
                       changed
=====================  ===================================================

2. Sign-off
===========

``signoff run signoff/rpe_compact.toml -j 12``
(``runs/reports/signoff_pass12_rpe_compact.txt``)::

   PASS  slack        45 of 45 items passed, 153 s
   FAIL  rebuilt      1 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rpe_compact (not signed off): 27 passed; failed: rebuilt,
   record; not applicable: lock, frozen, antenna, levels, faults

``rebuilt`` compared the committed Liberty views of run ``compact3`` with
this build's, and ``record`` had no ``rpe_compact`` row, since the run had
no ``--record``; every other check passed. Figures: setup +23.7 ps at SS,
hold +7.3 ps at FF in function mode, shift-mode hold and removal +7.2 ps at
FF (the core reset synchronizer, -4.3 ps in run ``pass11``), IR drop 1.543%
VDD and 1.591% VSS (11.1 mV at the gain SRAM), power 86.3 mW, 0 DRC
violations with 43,973 markers in the rules that stock blocks break too,
die 53,015.3 um2, cell area 11,917.2 um2, port skew 17.7 ps.

Every own check passed on the final database: scan shift, insertion 292.1
and 209.2 ps and window 42.9 and 45.5 ps at SS and FF, spare-flop TT slew
29.6 ps against 47.7 ps for the other flops, hold buffers 3.01%, SLVT
8.70%, utilization 66.83%, M7 reservation 0 overlaps, and the floorplan
check with 8 chains of 1,266 and 1,267 flops and one lockup latch.

3. Views
========

The Liberty views of this build (``rpe_slow.lib``, ``rpe_fast.lib``) are
committed to ``handoff/2.0/``; its LEF equals run ``compact3``'s. A clean
build of the same commit must repeat them for ``rebuilt`` to pass, as the
flow gives the same layout at a fixed thread count.

4. Clock table and picture
==========================

The clock-arrival table of the final database at SS and FF is
``runs/clock_arrival_pass12.rpt`` (``make compact-clock-table
CLOCK_RUN=pass12``): flop mean 278.1 and 191.5 ps, insertion 292.1 and
209.2 ps, window 42.9 and 45.5 ps for ``clk``. The routed picture with its
fillers is ``runs/layout_compact_final.png`` (``make compact-picture
PICTURE_ODB=build/flow/compact_eco/results/asap7/rpe/compact_eco/6_final.odb
PICTURE_NAME=compact_final PICTURE_WIRES=routed``).
