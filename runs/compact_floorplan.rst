..
   ---------------------------------------------------------------------------
   compact_floorplan.rst    Floorplan trials of the compact derivative
   ---------------------------------------------------------------------------

==============================================
Runs ``compact1`` to ``compact3``: floorplan
==============================================

The release 2.0 floorplan was judged on three layouts of the 1.2 netlist
(``synth12``), each a flow variant of its own (``make -C compact place
VARIANT=...``). Run ``compact1`` went on through the clock tree and global
route, run ``compact2`` was stopped in global placement when the grid changed,
and run ``compact3`` is the floorplan that the release keeps.

1. Outline
==========

The outline script gave the same outline in every run::

   standard cells                    92687
   standard-cell area              11007.9 um2
   cell-area ceiling               11484.3 um2
   utilization                       65.05 %
   core                            285.714 x 178.470 um
   die                             290.034 x 182.790 um
   die area                        53015.3 um2
   strip above macro columns          8.85 um

The strip above the columns is 8.85 um, not the 10.8 um of the plan, because
the stacked SRAMs stand two rows apart (0.54 um) as in 1.0. It holds 32
full-width rows with taps. On the bare floorplan of run ``compact1`` the
taps are legal (``compact/scripts/check_bare.tcl``: 8,511 taps, 279 of them
above the columns, ``check_placement`` clean), and ``signoff run --early`` on
``2_floorplan.odb`` passed 5 of 5 (lock, placement, constrained, exceptions,
sdc) before any placement was run. CI repeats both (``make compact-bare``).

The outline script was run once with a die limit of 52,000 um2 to see it
stop::

   [ERROR FLW-1202] standard-cell area 11007.9 um2 is above the ceiling of
   10336.9 um2 that the die limit of 52000 um2 gives at 65%

The floorplan check (``compact/scripts/check_floorplan.tcl``) was run on the
1.0 placed database of run ``pass9``, an outline above the limit. It failed
on two items and passed the rest::

   FAIL  utilization      51.79% of the core at the synthesized netlist (65 +- 1)
   FAIL  die_area         66840.4 um2 (at most 53800)

2. Regions
==========

Run ``compact1`` used a 34 um capture channel and 22 um lane channels, with
the 1.0 placement of the other SRAMs. Placement met setup at SS with 13.4 ps
to spare, the tree gave 341.7 ps of insertion and a 54.3 ps window at SS,
and global route used 20.0% of the resources with no overflow. After the
repair on global-route parasitics setup kept its 15 ps margin and 201 hold
buffers were added. Two faults showed.

* The die middle, where the clock pin goes, lay 0.25 um west of the
  accumulation SRAM on the south edge, so the south pins were spread over
  0.25 um and three buses lost their bit order (``pin_order`` failed).
* The first grid run (section 3) put the worst drop in the east port strip,
  19 um from the nearest M9 strap pair, where 1.0 had 10 um.

Run ``compact3`` hangs the accumulation SRAM below the excitation SRAMs, finds
the free stretch of the south edge by query (``compact/scripts/io.tcl``) and
centres the M5 and M9 straps on the core (``compact/scripts/pdn.tcl``). Its
floorplan check passes every item, and the table below gives the region fills
of both runs after detailed placement.

==================  ==========  =============  =============
Region              Width (um)  ``compact1``   ``compact3``
==================  ==========  =============  =============
west strip          15.0        36.7%          33.9%
capture channel     34.0        52.1%          52.0%
centre              77.4        50.3%          52.1%
west lane channel   22.0        54.8%          55.9%
east lane channel   22.0        36.5%          29.4%
east strip          15.0        34.8%          40.0%
==================  ==========  =============  =============

Every region stays under the check's 70% after the scan swap, stitching and
placement repair, and the capture channel, which the plan expected to be
about 75% full at 25 um, is at 52%. Placement of run ``compact3`` met setup
at SS with 40.9 ps to spare, its chains are eight of 1,266 and 1,267 flops
with one lockup latch, and the early sign-off on ``3_place.odb`` passed 5 of
5. Its layout picture is ``layout_compact_place.png``.

3. First grid runs
==================

The drop in each region was read before placement closure with
``compact/scripts/ir_regions.tcl``, a static analysis of VDD on the placed
database with the SRAMs at their specified power and the logic at the default
activity, scaled to the 22.7 mW that the logic draws in the 1.2 workload
(86.3 mW in all). The same analysis was run on the 1.0 placed database of run
``pass9`` to compare with the sign-off figure of 1.0. The table below gives
the worst drop of each region in mV.

==================  ===========  ============  ============
Region              1.0 placed   ``compact1``  ``compact3``
==================  ===========  ============  ============
west strip          9.4          12.2          12.2
capture channel     21.8         12.8          12.5
centre              19.4         19.0          21.5
west lane channel   29.7         17.4          39.6
east lane channel   43.7         24.3          28.6
east strip          22.7         41.4          60.8
==================  ===========  ============  ============

This analysis does not stand in for the sign-off. On 1.0 it gives 43.7 mV
(6.2%) where the sign-off ``ir`` check, with the workload's activity of each
instance, gave 9.74 mV (1.39%). Uniform scaling of the default activity
weights the wide enabled register banks (``queue_beat``, ``stage_data``,
``buffer_data``) as if they were written every cycle, and the worst place of
every lane channel and strip is such a bank. The worst places move with the
placement (a table-port bank at the east edge in run ``compact1``, an
evaluator bank in run ``compact3``), so the figures do not rank the two
grids, and the centred straps were kept for the geometry alone. The M5 and
M6 pitch over the channels was not tightened on this reading. The sign-off
``ir`` check on the routed database of run ``pass10``, with the workload's
activity, then gave 1.54% on VDD and 1.59% on VSS at the gain SRAM, under
1.8% (``runs/pass10.rst``, section 3).
