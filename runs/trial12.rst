..
   ---------------------------------------------------------------------------
   trial12.rst    The 1.2 netlist through the 3.0 flow at 909 ps
   ---------------------------------------------------------------------------

==================================================
Run ``trial12``: the 1.2 netlist in the 3.0 flow
==================================================

Run ``trial12`` took the 1.2 netlist of run ``cost1`` (variant ``cost12``)
through the 3.0 flow at 909 ps, while the 3.0 RTL was written, to try the
flow before its first real run. It used the placement repair of
``fast/scripts/place_repair.tcl``, the 1.0 tree scripts, global and detailed
routing, and the shift-mode session of the closing ECO, at commit
``2362f51`` for the flow, with eight threads from the clock tree on. The
function-mode ECO session was stopped in its first round, which routes every
signal net again, to free the memory for the 3.0 run. The run is no release
candidate, and no sign-off of its layout was made beyond the first IR run.

1. Stages
=========

The table below gives the figures of each stage at SS in the ``func`` mode.
Clock figures are the tree scripts' estimates.

==================  ==========================================================
Stage               Figures
==================  ==========================================================
Placement           +36.2 ps after the repair (308 cells resized, 261 of them
                    by threshold voltage)
Clock tree          9,883 flops on 1,034 leaves; insertion 361.5 ps, window
                    56.7 ps at SS; 218.6 ps and 36.4 ps at FF; setup +10.3
                    ps and hold +1.7 ps after repair, 86 hold buffers
Global route        13.98% of the resources, no overflow; setup -38.3 ps
                    before repair and +15.0 ps after (476 cells resized, 23
                    buffers), hold +15.0 ps with 305 hold buffers
Detailed route      51 min at eight threads, peak 35.8 GB; 578.4 mm of wire,
                    893,673 vias
ECO, shift mode     hold -39.4 ps before, +10.1 ps after 54 hold buffers
ECO, function mode  setup -6.0 ps, hold -0.4 ps on the routed wires before
                    the first round, which was stopped
==================  ==========================================================

2. What it showed
=================

The unchanged 1.2 netlist closes to within 6 ps at 909 ps in the 1.0
floorplan once placement repairs setup, so the 3.0 RTL changes of run
``cost1`` give margin rather than the whole closure. Setup reads about 50 ps
worse on global-route parasitics than after the tree, and recovers most of it
on the routed wires, as in the 1.0 runs. The estimated insertion of 361.5 ps
is above the 350 ps target; the 1.0 tree's estimate was 349.4 ps for a
routed insertion of 316.9 ps (run ``pass4``), so the routed figure of the 3.0
database decides it.

3. Not checked
==============

The function-mode ECO, the views and the sign-off of this layout were not
run. The IR run on its routed database is in ``runs/fast1.rst``.
