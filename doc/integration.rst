..
   ---------------------------------------------------------------------------
   integration.rst    Integration notes of rpe for the chip top level
   ---------------------------------------------------------------------------

==============================================
Radiated-Power Estimator Integration Notes
==============================================

1. Block
========

``rpe`` is one flat ASAP7 macro with 22 SRAMs inside. Its outline is fixed at
RTL freeze (specification, section 7.4). The core clock ``clk`` runs at 1.0 GHz
at SS, and the register ring runs on ``ring_clk`` at 100 MHz, asynchronous to
``clk``. The ports and their protocols are given in the interface
specification. This note gives what the top level needs to place, clock,
reset, test, supply and route the block.

The hand-off views are built by ``make handoff`` into ``build/handoff/``. The
top level reads the LEF abstract and the Liberty models in ``handoff/``, which
are the committed copies.

The block is signed off at release 1.0 by run ``pass4``, which is ``make
signoff`` from a clean checkout. Every figure in this note that a later run
will change is given once, in the table of section 9, with the run that
produced it. Figures that rest on the typical-only SRAM models are marked
there as estimates.

2. Pins and port budgets
========================

2.1 Pins by edge
----------------

Every signal pin sits on the die boundary, 24 nm wide and 192 nm long, on M4 on
the west and east edges and on M5 on the north and south edges. Each bus runs in
bit order from bit 0, south to north on the west and east edges and west to
east on the north and south edges. The table below gives the pins by edge as
they were placed in runs ``pass1`` and ``pass4`` (the LEF abstracts of the two
placements are equal), with the span of pin centres measured from the die's
south-west corner.

======  =====  =====  ==========================================  ==================
Edge    Layer  Pins   Ports, in order along the edge              Span (um)
======  =====  =====  ==========================================  ==================
west    M4     142    ``orx0_*``, then ``orx1_*``                 y 2.7 to 171.2
north   M5     145    ``dpd_*``                                   x 77.3 to 197.3
east    M4     148    ``slot_start``, ``wt_*``, ``res_*``,        y 2.7 to 170.2
                      ``over_limit``
south   M5     56     ``scan_in``, ``ring_in_*``,                 x 119.0 to 175.0
                      ``ring_out_*``, ``ring_rst_n``,
                      ``ring_clk``, ``clk``, ``rst_n``,
                      ``scan_mode``, ``scan_en``, ``scan_out``
======  =====  =====  ==========================================  ==================

Each observation receiver's pins lie beside the capture SRAMs of its own two
streams. The north pins are spread over the centre region, between the west
side of the first weight SRAM and the east side of the first excitation SRAM.
On the south edge ``clk`` is at the middle of the die (x = 163.5 um). The scan
inputs and the ring ports lie west of it, near the ring node, and the core
reset, the scan controls and the scan outputs lie east of it. The supply pins are described in section 5.

2.2 Port budgets
----------------

Every budget is counted from the mean clock arrival at the block's registers of
the port's clock, not from the clock pin. An input delay is the time that the
outside path may take from that arrival to the pin, and an output delay is the
time that the outside path needs from the pin to its capturing register. Every
minimum delay is zero. The budgets hold only while the port registers clock
within 50 ps of that mean, which the sign-off clock check measures. The table
below gives the budgets in both modes.

====================================================  ============  =====  ============  ============
Ports                                                 Clock         Mode   Input         Output
====================================================  ============  =====  ============  ============
``orx0_*``, ``orx1_*``                                ``clk``       both   400 ps        --
``dpd_*``                                             ``clk``       both   500 ps        500 ps
``slot_start``, ``wt_*``, ``res_*``, ``over_limit``   ``clk``       both   450 ps        450 ps
``ring_in_*``, ``ring_out_*``                         ``ring_clk``  both   4 ns          4 ns
``scan_in``, ``scan_out``                             ``clk``       func   450 ps        450 ps
``scan_in``, ``scan_out``                             ``clk``       shift  4 ns          4 ns
``scan_mode``, ``scan_en``                            ``clk``       both   4 ns          --
``rst_n``, ``ring_rst_n``                             none          func   1 ns to the   --
                                                                           synchronizer
``rst_n``                                             ``clk``       shift  4 ns          --
``ring_rst_n``                                        ``ring_clk``  shift  4 ns          --
====================================================  ============  =====  ============  ============

The block was timed with every input driven by a ``BUFx4_ASAP7_75t_L`` and
every output loaded with 5 fF, which stands for about 25 um of top-level wire
and one buffer input. A top-level wire that is longer must be buffered near the
pin. Every input and output of the west, north and east edges is registered
next to its pin, except ``res_ready`` and, in release 3.0, the result outputs
(interface specification, section 2.2). The resets are asserted asynchronously,
so in function mode they carry only a 1 ns bound to the first synchronizer flop
and no hold check.

2.3 DPD engine across the north channel
---------------------------------------

The DPD engine is placed across the channel north of the block, and its
145 wires cross that channel to the north pins. It runs on ``clk`` and must be
balanced to the same mean arrival as the block's registers. Its launch, the
channel wire and any repeaters must reach the north inputs within 500 ps of
that arrival, and its capture path from the north outputs may take 500 ps. The
grant, the access protocol and the three-cycle read latency are given in the
interface specification, section 7.

3. Clocks
=========

The tree is built from the ``clk`` pin as a trunk to the die centre and then a
balanced distribution to the west, centre and east regions (specification,
section 6.1). The specification allows at most 350 ps of insertion delay and a
skew window of at most 80 ps that holds every flop and every SRAM clock pin, at
the slow and the fast corner. The SRAM clock pins are scheduled ahead of the
flops inside that window.

The top level balances the clock at this block's pin so that the mean clock
arrival at the block's registers lines up with the registers of its
neighbours, because every port budget counts from that mean. The insertion delay is the
latest clock pin of the block, an SRAM clock pin, and is not the balance point.
The mean arrival, the insertion delay and the window at each corner are in
section 9. The arrival figures assume the same x4 driver at the clock pin as at
every other input.

``ring_clk`` has its own short tree and is asynchronous to ``clk`` in function
mode, so the top level need not balance the two. In shift mode both clocks are
driven in phase at 100 MHz, and the block times them as one domain from their
pins.

4. Resets
=========

Both resets are active low, asserted asynchronously at the pin and released
through a two-flop synchronizer in their own domain. Inside, every register
with a reset resets synchronously. The table below gives each reset and its
minimum length (specification, section 6.2).

================  ============  ============================================
Reset             Domain        Minimum length
================  ============  ============================================
``rst_n``         ``clk``       16 ``clk`` cycles and 4 ``ring_clk`` cycles,
                                whichever is longer
``ring_rst_n``    ``ring_clk``  4 ``ring_clk`` cycles
================  ============  ============================================

From the third rising edge of ``clk`` after ``rst_n`` falls, every core output
but ``res_data`` and ``scan_out`` is zero. After the release the block
initializes its SRAMs, and ``slot_start``, the weight port and the DPD grant
are served from edge 272 on (interface specification, section 3). A core reset
alone leaves the ring running, and a ring reset alone leaves the core running.

5. Supplies and power
=====================

The block has one supply pair, ``VDD`` and ``VSS``, which feeds both the
standard cells and the SRAMs. The supply pins are the M9 straps of the block's
mesh, which run north to south over the core. The IR analysis takes every strap
as an ideal supply, so the top-level grid must connect to every strap of both
nets. The strap count, width and pitch are in section 9.

Power is taken over the bench's workload run in function mode at TT, with
``clk`` at 1 GHz, ``ring_clk`` at 100 MHz and the switching activity of that
run. The specification limits static IR drop to 2% per rail with each SRAM at
the power that it sets for its shape (section 7.2). The SRAM Liberty views are
typical only, so power and IR drop are estimates. The power at the workload,
its split, the SRAM power that the IR analysis assumed and the drop on each
rail are in section 9.

6. Routing and keep-outs
========================

Signal routing inside the block uses M1 to M7, and the supply grid uses M1, M2
and M5 to M9 (specification, sections 7.1 and 7.2). One of every three
M7 tracks is reserved for the fronthaul buses of the top level. The reserved
tracks are every third track from the first M7 track of the die, at
x = 0.016 + 0.192 k um from the block's origin (k = 0 to 1,703), which is 1,704
of the 5,110 M7 tracks. Each carries a routing obstruction exactly one M7 wire
(32 nm) wide over the full die height, and neither block signals nor block
supply straps use them. The block must be placed so that its M7 tracks fall on
the top level's M7 tracks.

The top level observes the keep-outs below.

* Over the block it routes only on the reserved M7 tracks, because M1 to M7
  elsewhere carry the block's own wires and M8 and M9 carry its supply mesh.
* It reaches each signal pin from outside the die edge, on the pin's own layer.

7. Scan
=======

Scan flops replace every flop except those of the reset and ring crossing
synchronizers, and the flow stitches them after global placement
(specification, section 6.3). The table below gives the chains.

=================  ==============================================================
Item               Value
=================  ==============================================================
Chains             8, from ``scan_in[i]`` through a port buffer to ``scan_out[i]``
Length             1,259 flops each, 10,072 in all, in release 1.0. Section 10
                   gives those of 1.1 and 1.2, section 12.2 those of 2.0 and
                   section 13.2 those of 3.0
Order              by location, along a strip of the core from west to east
``ring_clk`` part  the ``ring_clk`` flops open one chain (chain 3 in run ``pass4``)
Lockup latch       one, after the ``ring_clk`` flops, clocked by ``ring_clk`` and
                   open while it is low, so every chain ends on a ``clk`` flop
Shift              both clocks in phase at 100 MHz
Polarity           a chain of odd length returns its input inverted, one of even
                   length as it went in, because the kit's scan flops have only
                   an inverted output
=================  ==============================================================

``scan_mode`` makes the reset synchronizers pass the reset pins through, so the
tester drives ``rst_n`` and ``ring_rst_n`` directly. ``scan_en`` selects the
scan input of every flop and enables every clock gate through its test enable.
Both must be held low in operation.

8. Verification status
======================

Run ``pass4`` built the block from a clean checkout through synthesis,
placement, scan stitching, the clock tree, routing and the ECO stage, built
the hand-off views, ran the sign-off command in both modes at SS, TT and FF on
the ECO's final database, and ran the project's own checks. The release run of
the sign-off command then passed on the same database with the views
committed, and run ``pass5``, ``make signoff`` from a clean checkout of the
release commit, repeated run ``pass4`` exactly and passed. The sign-off command covers static timing with extracted
parasitics, the clock tree and port-register skew, static IR drop and power at
the workload, routing rules, the DRC deck, the GDS against the database, logic
equivalence and gate simulation of the synthesized and the final netlist. The
own checks add the scan shift simulation of every chain on the final netlist,
the four-state simulation, the clock-arrival table at SS and FF, and the M7
reservation. The outcome is in section 9.

The following were not covered by that run:

* antenna rules, because the kit has none,
* device extraction in LVS, because the kit has no LVS deck, so the GDS metal
  and vias were traced to the cell pins,
* the SRAM layouts, which DRC and LVS take as their LEF pins,
* the DRC deck outside the sample of windows that it ran on,
* dynamic IR drop,
* glitch power, because the activity comes from a run without cell delays,
* clock-domain crossings in shift mode, which only the scan shift simulation
  covers,
* equivalence with ``scan_en`` or ``scan_mode`` high, and the scan outputs,
* separate RC rules for the slow and the fast corner,
* test pattern generation and fault coverage.

The SRAM Liberty views are typical only and give no internal clock delay.
Timing through the SRAMs therefore carries 10% derate either way, and every
figure that depends on them is an estimate: slack on paths through the SRAMs,
the insertion delay and the window, which include the SRAM clock pins, power
and IR drop.

9. Figures of run pass4
=======================

The table below gives every figure of this note that a later run will change.
Each comes from run ``pass4`` on the ECO stage's final database, from its
sign-off run or its own checks. The limits are those of the specification and
of the sign-off command. A figure marked as an estimate rests, wholly or on
some of its paths, on the typical-only SRAM models.

=======================================  ====================================================  ===============  ==========
Figure                                   Value                                                 Limit            Basis
=======================================  ====================================================  ===============  ==========
Sign-off command                         SIGNOFF PASS in the release run                       every check      measured
Own checks                               9 of 9 pass                                           every check      measured
Setup slack, ``func``                    +40.4 ps SS, +206.9 ps TT, +266.9 ps FF               at least 0       estimate
Hold slack, ``func``                     +6.7 ps SS, +9.9 ps TT, +5.3 ps FF                    at least 0       estimate
Removal slack, ``shift``                 +3.5 ps FF (``ring_rst_n`` synchronizer)              at least 0       measured
Mean ``clk`` arrival at the registers    294.8 ps SS, 234.4 ps TT, 202.5 ps FF                 --               measured
``clk`` insertion delay                  316.9 ps SS, 220.4 ps FF                              at most 350 ps   estimate
``clk`` skew window, with SRAM pins      51.3 ps SS, 40.4 ps FF                                at most 80 ps    estimate
SRAM clock pins ahead of the flop mean   6.5 to 29.2 ps SS, 5.5 to 22.5 ps FF                  --               measured
Port registers from the mean arrival     at most 25.3 ps                                       at most 50 ps    measured
Mean ``ring_clk`` arrival                322.1 ps SS, 242.0 ps TT, 197.6 ps FF                 --               measured
Clock-pin slew at TT                     at most 27.3 ps                                       at most 60 ps    measured
Supply pins                              15 ``VDD`` and 15 ``VSS`` M9 straps, 1.6 um wide,     --               measured
                                         21.6 um pitch
Power at the workload                    86.3 mW (``func``, TT), 63.7 mW of it in the SRAMs    --               estimate
SRAM power assumed by the IR analysis    Liberty power, about 2.82 mW an instance, plus 0.2    specification    estimate
                                         mW on each 256x128
Static IR drop                           1.40% (9.8 mV), worst rail                            at most 2%       estimate
Block shapes on reserved M7 tracks       0 of 393 M7 shapes                                    none             measured
Routing-rule and DRC markers             0 beyond the stock rules                              none             measured
GDS against the database                 every pin on its net                                  every pin        measured
Placed standard cells                    89,357, 11,929 um2                                    --               measured
Scan shift simulation                    8 chains of 1,259, pass                               pass             measured
Hand-off views                           LEF and Liberty in ``handoff/`` equal the built ones  ``rebuilt``      measured
=======================================  ====================================================  ===============  ==========

10. Release 1.1
===============

Release 1.1 adds the registers ``OVER_COUNT`` and ``OVER_SEEN`` (interface
specification, sections 9.1 and 9.2) as a functional ECO on the 1.0 layout.
Ports, pins, outline, supply pins and routing keep-outs are those of 1.0, so
the top level needs no change beyond new views. The LEF abstract is unchanged
and is repeated in ``handoff/1.1/``. The Liberty models of 1.1 are in
``handoff/1.1/`` and differ from those of 1.0 in the clock-tree arcs and the
area. ``make eco-handoff`` builds the full set into ``build/handoff11/``.

Every 1.0 cell keeps its master and place. The new logic, its tap buffers and
the hold buffers of the ECO's repair are placed in free sites, and only nets
whose pins changed were routed again. The release also adds 31 spare-cell
clusters for a later metal-only change, one in each 40 x 40 um window of the
core that is not mostly macro. The table below gives one cluster.

====================  =====  ==============================================================
Cell                  Count  Use
====================  =====  ==============================================================
SDFHx1_ASAP7_75t_L    2      scan flop, D tied low, on a free-running leaf and on a chain
NAND2x1_ASAP7_75t_L   4      inputs tied low
NOR2x1_ASAP7_75t_L    4      inputs tied low
INVx1_ASAP7_75t_L     4      inputs tied low
AOI22x1_ASAP7_75t_L   2      inputs tied low
AO22x1_ASAP7_75t_L    2      the multiplexer, since the kit's library has no MUX2 cell
BUFx2_ASAP7_75t_L     2      inputs tied low
TIELOx1_ASAP7_75t_L   1      drives every tied input of the cluster (net ``spare_*_low``)
====================  =====  ==============================================================

Cluster ``spare_xIyJ`` lies in window I from the west and J from the south of
the core, and its cells are named by kind and index (``spare_x3y2_nand_1``).
Outputs are left open, except the output of each spare flop, which continues
its scan chain. A spare flop that a later change
reuses in place keeps its scan input, its scan enable and its position in its
chain, so the chain file stays valid. The 1.1 change restitched the chains
and rewrote the chain file because it added flops.

The chains hold 1,269 flops each and 1,270 on chain 5, with the new and spare
flops in their ``clk`` parts. Chain 3 still opens with the ``ring_clk`` flops,
and in shift mode its scan input is timed against ``ring_clk``.


Run ``pass7``, ``make signoff`` from a clean checkout of ``98cd6db`` with an
empty build, rebuilt release 1.0 and signed it off, applied the ECO and signed
off release 1.1 with its own configuration (``signoff/rpe_eco.toml``, whose
``frozen`` check compares the 1.1 database with the 1.0 final one), and ran
the own checks on both databases. The 1.1 SDC views of runs ``eco2`` and
``pass7`` hold the same lines, but two SRAM derate lines stand in another
place (review finding E10): compare them by their sorted lines.

11. Release 1.2
===============

Release 1.2 adds the force bit ``FORCE_OVER``, bit 9 of ``CONTROL``
(interface specification, sections 9.1 and 9.3). While software holds the bit
at one, ``over_limit`` is high, so bring-up and the radio's periodic
self-test can show that the EIRP limiter acts on the flag without the radio
radiating over the limit. Software must clear the bit to return to normal
operation, and the flag then falls at the end of the first pass that meets
the interface specification's conditions (section 6.2). ``over_limit`` is
still driven by its own flop next to the east pin, and its budget in section
2.2 is unchanged.

Release 1.2 is a metal-only ECO on the 1.1 layout. The bit and its logic are
built from the spare cells of release 1.1 by connection changes alone, and no
cell is added, removed, resized or moved. Ports, pins, outline, supply pins,
routing keep-outs and the clock tree are those of 1.1, so the LEF abstract is
unchanged and the top level needs only the new timing views, which are in
``handoff/1.2/``.

The scan chains and the chain file are those of release 1.1 (section 10). The
spare flop that holds the bit keeps its scan input, scan enable and output,
and with them its position in its chain. In shift mode it shifts as every
other scan flop.

Release 1.2 is judged by its own sign-off configuration
(``signoff/rpe_metal.toml``). Its ``frozen`` check compares the 1.2 database
with the 1.1 final one and requires the ports, the placement, the base
layers, the clock tree, the pins and the outline to be unchanged. Ten spare
cells of clusters ``x3y0`` and ``x5y1`` are used, and 610 spare cells in 29
untouched clusters are left for a later change. Exactly the 21 nets that the
change touched were routed again, and every other wire, the clock nets
included, is that of 1.1 (review finding M2, run ``pass8``). The clock
insertion and skew window are those of 1.1 (329.2 ps and 63.5 ps at SS,
228.4 ps and 48.3 ps at FF). The scan-shift simulation of the 1.2 database
with the 1.1 chain file passes.

12. Release 2.0
===============

Release 2.0 is the function of release 1.2 in a smaller slot: a die of
290.034 x 182.790 um (53,015.3 um2) in place of 327.024 x 204.390 um. It is a
new layout, not an ECO, so its floorplan, pins, grid, placement, spares,
chains, clock tree and wires are its own, and it has its own views in
``handoff/2.0/`` (LEF abstract and SS and FF Liberty models). ``make
signoff-compact`` builds the GDS, netlist, SPEF and SDC views into
``build/handoff20/``. Registers, ports, port budgets, clocks, resets and the
scan interface are those of release 1.2, and release 1.2 stays the design for
the present slot.

Release 2.0 is signed off on run ``pass13``, one ``make signoff-compact``
from a clean clone of ``5618353``, and its release run (``runs/pass13.rst``).
The figures below come from run ``pass12`` (``runs/pass12.rst``), whose
final database and views run ``pass13`` repeats by their digests. The views
in ``handoff/2.0/`` are those of both runs.

12.1 Outline and pins
---------------------

The block keeps its four edges and its interfaces. Every pin is on the die
boundary on the layer of 1.0 (M4 west and east, M5 north and south), each bus
in bit order from bit 0. The table below gives the pins by edge as placed in
runs ``compact3`` and ``pass10`` (``pass12`` is ``pass10``'s layout), measured
from the die's south-west corner.

======  =====  =====  ==========================================  ==================
Edge    Layer  Pins   Ports, in order along the edge              Span (um)
======  =====  =====  ==========================================  ==================
west    M4     142    ``orx0_*``, then ``orx1_*``                 y 2.7 to 171.2
north   M5     145    ``dpd_*``                                   x 84.9 to 161.7
east    M4     148    ``slot_start``, ``wt_*``, ``res_*``,        y 2.7 to 170.2
                      ``over_limit``
south   M5     56     ``scan_in``, ``ring_in_*``,                 x 100.5 to 156.5
                      ``ring_out_*``, ``ring_rst_n``,
                      ``ring_clk``, ``clk``, ``rst_n``,
                      ``scan_mode``, ``scan_en``, ``scan_out``
======  =====  =====  ==========================================  ==================

``clk`` is at the middle of the south edge (x = 145.02 um). The north pins lie
over the centre region, as in 1.0. The M7 reservation keeps every third M7
track from the first, at x = 0.016 + 0.192 k um (k = 0 to 1,510), which is
1,511 of the 4,532 M7 tracks. The supply pins are 14 VDD and 14 VSS M9
straps, 1.6 um wide at a 21.6 um pitch, VDD from x = 5.117 um and VSS from
x = 2.517 um (left edges), centred on the core.

12.2 Clock, chains and spares
-----------------------------

The table below gives the clock arrival at the ``clk`` pin's registers, as
the clock-arrival table of run ``pass12`` states it at SS and FF
(``runs/clock_arrival_pass12.rpt``), on that run's final database. The top
level balances the mean flop arrival at the pin, as for 1.0 (section 3).

====================  ==========  ==========
Figure                SS          FF
====================  ==========  ==========
Flop mean             278.1 ps    191.5 ps
Insertion             292.1 ps    209.2 ps
Skew window           42.9 ps     45.5 ps
====================  ==========  ==========

The ``ring_clk`` flops have a mean of 317.6 ps at SS and 196.3 ps at FF,
with windows of 11.4 and 10.0 ps, in the same table.

The chains are eight from ``scan_in[i]`` to ``scan_out[i]``, of 1,266 and
1,267 flops, 10,134 in all with the spare flops. The ``ring_clk`` flops open
chain 3, as in 1.1 and 1.2, so the shift constraints of 1.2 hold unchanged
(run ``pass10``; in run ``compact3`` they opened chain 4). A chain of 1,267 flops returns its input
inverted, and a chain of 1,266 returns it as it went in. The chain file
``scan_chains.txt`` of the final results goes with the hand-off.

Spare clusters of 1.1 (section 10) stand in 21 windows of 40.8 x 44.6 um, of
28 in the core, where at most half the window is macro. They were placed
before the clock tree, so their 42 flops are ordinary leaves of the tree and
links of the chains. At TT their highest clock-pin slew is 29.6 ps, under the
47.7 ps of the other flops (run ``pass12``), and every spare flop's arrival
lies inside the others' range at SS, TT and FF (finding E7 does not
recur). The windows are those of the spare step's report in the placement log
(``3_3_place_gp.log``, messages FLW-1004 and FLW-1005).

12.3 Power
----------

The grid is that of 1.0 with the M5 and M9 straps centred on the core. The
power at the workload is 86.3 mW, of which 63.7 mW is in the SRAMs. The
static drop is 1.54% on VDD and 1.59% on VSS (11.1 mV), at the gain SRAM,
by the sign-off's analysis of run ``pass12``'s final database, as on run
``pass10``'s routed database before the ECO (``runs/pass10.rst``, section
3).

12.4 Differences from 1.2
-------------------------

The table below lists what a top level that takes 2.0 in place of 1.2 must
change.

==============================  ==============================  ==============================
Item                            Release 1.2                     Release 2.0
==============================  ==============================  ==============================
Die                             327.024 x 204.390 um            290.034 x 182.790 um
Pin places                      section 2.1                     section 12.1
M7 reserved tracks              1,704 of 5,110                  1,511 of 4,532
M9 supply straps                15 VDD, 15 VSS                  14 VDD, 14 VSS
Chains                          1,269 or 1,270 flops            1,266 or 1,267 flops
Spares                          31 clusters, 610 cells free     21 clusters, 441 cells
Views                           ``handoff/1.2/``                ``handoff/2.0/``
==============================  ==============================  ==============================

13. Release 3.0
===============

Release 3.0 is the function of release 1.2 with ``clk`` at 1.1 GHz (909 ps)
at SS, for a chip of the radio family that runs its core clock 10% faster,
in the slot and outline of releases 1.0 to 1.2 (327.024 x 204.390 um). It is
a new layout of the 3.0 netlist with the 1.0 macro columns, regions, pins,
grid and designed clock distribution, and it has its own views in
``handoff/3.0/`` (LEF abstract and SS and FF Liberty models). ``make
signoff-fast`` builds the GDS, netlist, SPEF and SDC views into
``build/handoff30/``. The figures below come from run ``pass14``
(``runs/pass14.rst``). The views in ``handoff/3.0/`` are those of run
``fast2``, which repeated the closing ECO stage with the spare flops moved to
leaves near the mean arrival; its figures lie within 4 ps of these
(``runs/fast2.rst``).

13.1 Clock and ports
--------------------

Everything that the 1.2 block times at ``clk`` is timed at 909 ps in
function mode, with the 1.2 uncertainty (30 ps setup, 8 ps hold), derates
and exceptions. The two bounds of one core period, on the clock crossings
and on the reset release, are 909 ps. ``ring_clk`` and the shift mode stay at
100 MHz. The port budgets are those of section 2.2 in ps, unchanged.

In a slot that runs its correct phase, the grid pass starts one cycle later
than in 1.2, so every result beat comes one cycle later, with the changes of
``over_limit`` that records and the end of a pass cause. Every other port cycle
that follows the end of the correct or correlate phase moves in the same way,
such as the rise of a waiting ``dpd_gnt`` (specification, section 7.6). A slot
whose phases are skipped keeps the 1.2 cycles. The following port cycles are
those of 1.2 in every slot: DPD read data and ``dpd_rvalid`` three cycles after
the read is sampled, ``dpd_gnt`` low within two cycles of ``dpd_req`` low,
``over_limit`` high two cycles after an ignored ``slot_start`` or a
``FORCE_OVER`` write, and ``slot_start``, ``wt_ready`` and ``dpd_gnt`` accepted
from edge 272 after a core reset.

The result outputs are not registered next to their pins. Two beat entries
stand ahead of the port in place of the 1.2 output register. ``res_valid`` is
a compare of the write and read pointers of the entries, and ``res_data`` and
``res_last`` are selected from the entries by a bit of the read pointer
combined with ``res_valid``. ``res_ready`` loads only the 2-bit read pointer
and the ``over_limit`` clear. The output budget is unchanged, and output setup
at the result port is +49.5 ps at SS against it. Under back-pressure the block
holds one beat more, which the protocol does not show.

The table below gives the clock arrival at the ``clk`` registers
(``runs/clock_arrival_pass14.rpt``).

====================  ==========  ==========
Figure                SS          FF
====================  ==========  ==========
Flop mean             290.7 ps    201.3 ps
Insertion             313.9 ps    225.6 ps
Skew window           50.4 ps     51.9 ps
====================  ==========  ==========

The port registers lie within 17.0 ps (SS) and 19.4 ps (FF) of the mean,
under 45.45 ps (5% of the period). The highest clock-pin slew at TT is 37.3
ps.

13.2 Chains, spares, power
--------------------------

The chains are eight from ``scan_in[i]`` to ``scan_out[i]``, of 1,381 and
1,382 flops, 11,050 in all with the spare flops, with one lockup latch. The
274 ``ring_clk`` flops open chain 3, as in 1.1, 1.2 and 2.0, so the shift
constraints of 1.2 hold unchanged. The chain file ``scan_chains.txt`` of the
final results goes with the hand-off.

Spare clusters of 1.1 stand in 31 of the 40 windows of 40 x 40 um (651
cells, 72.77 um2, 62 flops), placed before the clock tree as in 2.0, so their
flops are ordinary leaves and chain links. The closing ECO stage moves each
spare flop to a leaf near the mean arrival, so that every spare flop's
arrival lies inside the other flops' range at SS, TT and FF (run ``fast2``).

The die, the 491 signal pins (equal in the two LEF views) and the grid are
those of 1.0. The power at the workload is 95.2 mW, and the
static drop is 1.52% on VDD and 1.53% on VSS (10.7 mV), at the gain SRAM.

13.3 Differences from 1.2
-------------------------

The table below lists what a top level that takes 3.0 in place of 1.2 must
change.

==============================  ==============================  ==============================
Item                            Release 1.2                     Release 3.0
==============================  ==============================  ==============================
``clk`` in function mode        1.0 GHz                         1.1 GHz (909 ps)
Result beats                    1.2 cycles                      one cycle later when the slot
                                                                runs its correct phase
Result port outputs             output register                 pointer compare and select
Die, pins, M7 reservation       section 2.1                     unchanged
Chains                          1,269 or 1,270 flops            1,381 or 1,382 flops
Spares                          31 clusters, 610 cells free     31 clusters, 651 cells
Power at the workload           86.3 mW                         95.2 mW
Views                           ``handoff/1.2/``                ``handoff/3.0/``
==============================  ==============================  ==============================

14. Releases 1.3, 2.1 and 3.1
=============================

Releases 1.3, 2.1 and 3.1 are releases 1.2, 2.0 and 3.0 with the capture
stores mended. In the earlier releases a capture run that ends after an odd
number of samples, at its timeout or at a restart by a sample of another
chain, never writes its last sample, so the DPD engine reads older data in
that word. The mended releases write that word alone, and the half of it
that the run never reached is undefined (specification, section 5.2).
Completed captures, correlation, gains and results are unchanged.

Each mend is a metal-only ECO on its release's routed database. Spare cells
near the capture unit are rewired, no cell is added, removed, resized or
moved, and only the touched nets are routed again. The word registers of the
capture load at every edge with an odd sample count, so their wide enables
come from a register and not from the timeout compare.

14.1 Ports
----------

Pins, LEF, port budgets, chains, chain file and power are those of the
release that each mend starts from. One port cycle moves: when a capture
times out after an odd number of samples, the capture side stays busy for
one more cycle while the last word is written, so a ``dpd_gnt`` that waits
for it rises one cycle later than in the earlier release.

The table below lists the folder of each mended release's views and its
sign-off configuration. Each folder holds the views of a signed-off
release: 2.1 on run ``mend2``, 1.3 and 3.1 on run ``mend3`` (README,
section Closed and open). The LEF of each mended release equals that of the
release that it starts from.

=========  ==================  ==================  ==========================
Release    Starts from         Views               Sign-off configuration
=========  ==================  ==================  ==========================
1.3        1.2                 ``handoff/1.3/``    ``signoff/rpe_1_3.toml``
2.1        2.0                 ``handoff/2.1/``    ``signoff/rpe_2_1.toml``
3.1        3.0                 ``handoff/3.1/``    ``signoff/rpe_3_1.toml``
=========  ==================  ==================  ==========================
