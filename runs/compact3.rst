..
   ---------------------------------------------------------------------------
   compact3.rst    First full layout of the compact derivative
   ---------------------------------------------------------------------------

=========================================
Run ``compact3``: first full 2.0 layout
=========================================

Run ``compact3`` took the kept floorplan (``runs/compact_floorplan.rst``)
through placement, clock tree, global and detailed routing, the closing ECO
stage and the hand-off views (``make -C compact eco VARIANT=compact3
NUM_CORES=12``, then ``make compact-handoff``), at commit ``1261f35`` for the
flow. Placement to the final database took 1 h 31 min at twelve threads, of
which detailed routing took 32 min at a peak of 32.9 GB. It was signed off
with ``signoff run signoff/rpe_compact.toml -D final=compact3_eco``, and its
LEF and Liberty views were committed to ``handoff/2.0/``.

1. Stages
=========

The table below gives the figures of each stage at SS in the ``func`` mode.

==================  ==========================================================
Stage               Figures
==================  ==========================================================
Placement           setup +40.9 ps; 21 spare clusters, 42 spare flops;
                    8 chains of 1,266 and 1,267 flops
Clock tree          insertion 335.3 ps, window 49.4 ps at SS; 204.7 ps and
                    41.5 ps at FF (estimated wires)
Global route        19.97% of the resources, no overflow; setup +15.4 ps
                    after repair, 171 hold buffers
Detailed route      0 violations; 599.8 mm of wire, 894,273 vias
ECO, shift mode     hold -53.1 ps before, +6.3 ps after repair
ECO, function mode  41 nets routed again in round 1, none in round 2;
                    setup +19.4 ps, hold +6.7 ps (FF)
==================  ==========================================================

2. Sign-off and own checks
==========================

The sign-off gave 26 passed, with four failures
(``runs/reports/signoff_compact3_rpe_compact.txt``)::

   FAIL  grid         6 of 7 items passed, 87 s
         fail pins: 798 supply pins are on no net of their kind (global_connect
         ties cells that were added late): spare_x2y2_inv_2/VDD, ...
   FAIL  slack        43 of 45 items passed, 327 s
         fail hold/shift/SS: -0.001034 ns (at least 0), scan_in[4] to
         u_ring_node.early_data[12]$_DFF_P_/SI; 1 of 22733 endpoints miss
   ERROR ir           0 of 1 items passed, 774 s
         error run: the current of spare_x2y2_inv_2, ... and 396 more cannot
         be counted, since their supply pins are on no supply net
   ERROR record       0 of 1 items passed, 0 s

Setup slack is +19.4 ps, power 86.2 mW at the workload, and ``drc``,
``lvs``, ``routing``, ``equiv``, ``rtl``, ``gatesim``, ``clocks`` and
``goals`` pass. Every own check passes
(``runs/reports/own_checks_compact3.txt``): insertion 299.0 ps and window
49.9 ps at SS, 211.1 ps and 41.0 ps at FF; hold buffers 2.95% of cell area;
SLVT 8.64% of cells; spare flops' highest clock-pin slew 23.5 ps at TT
against 40.0 ps for the other flops.

3. Causes and fixes
===================

* Grid and IR. ``global_connect`` passes over cells marked do-not-touch, and
  the spare cells other than the flops are marked before the later stages
  connect supplies, so 399 spares had no supply. The spare step now releases
  them, ties their supply pins and marks them again, as the 1.1 ECO does.
* Slack. The 1.2 shift constraints time ``scan_in[3]`` against ``ring_clk``,
  because the ring flops open chain 3. In the compact layout the ring flops'
  centre falls in the strip of chain 4, so they opened chain 4 and
  ``scan_in[4]`` was timed against ``clk``. The derivative's stitching
  (``compact/scripts/scan_stitch.tcl``) puts them on chain 3, so the 1.2
  constraints hold unchanged.
* Record. ``runs/signoff.csv`` had no ``rpe_compact`` rows. The release run
  writes them with ``--record``.

Both fixes change the layout, so the views that this run committed differ
from those of a build with the fixes. The next clean build (run ``pass10``)
is therefore expected to fail ``rebuilt`` until its own views are committed,
and a further build must repeat them.

4. Own checks on bad inputs
===========================

The new own checks were each seen to fail once.

* The spare-flop clock check (``compact/scripts/spare_clock.tcl``) on the 1.1
  final database of run ``pass9`` at TT, whose spare flops are those of
  finding E7::

     62 spare flops; outside the other flops' arrival range or above their
     slew: 8 spare_x1y0_flop_0 spare_x1y0_flop_1 ... spare_x7y4_flop_1
     FAIL spare_clock spares=62,spare_slew=57.4ps,flop_slew=56.3ps

  On run ``compact3`` it passes at SS, TT and FF (spare flops 29.7, 23.5 and
  20.8 ps against 41.8, 40.0 and 40.5 ps for the other flops).
* The input digest check (``tests/release/inputs.py``) in a scratch clone,
  with one byte of ``flow/scripts/pdn.tcl`` changed::

     changed  flow/scripts/pdn.tcl: sha256 113a20e9..., list b8cb62da...
     FAIL release_inputs 1 mismatch against 279 listed files

  It also failed on a line added to the Makefile above the ``# Release 2.0``
  section, on a new tracked file under ``rtl/``, on a deleted bench file and
  on an unreadable list line, and passed on a line added below the section.
* The floorplan check and the outline script, on an outline above the limit
  (``runs/compact_floorplan.rst``, section 1).

The SDC views were written three times from run ``compact3``'s database, by
``make compact-handoff`` and by two more sessions of
``compact/scripts/handoff_sdc.tcl``. The three ``func`` views are equal but
for the file name in their banner (finding E10).
