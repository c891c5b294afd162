..
   ---------------------------------------------------------------------------
   fast1.rst    First synthesis and placement of the 3.0 RTL
   ---------------------------------------------------------------------------

=======================================================
Run ``fast1``: the 3.0 RTL at synthesis and placement
=======================================================

Run ``fast1`` synthesized the 3.0 source copy (patches 01 to 08 of
``fast/rtl/``, the content of commit ``38b1661``) at 909 ps and took it
through placement with four threads, and through the clock tree and global
route with eight (``make -C fast place VARIANT=fast1
RTL_DIR=build/fast1/src/rtl NUM_CORES=4``, then ORFS ``do-cts
do-5_1_grt``). It judges the RTL changes of run ``cost1`` at placement and
global route. It was not routed, since the clean run ``pass14`` of the same
design files followed it at once.

1. Synthesis and placement
==========================

The 3.0 netlist has 4,705 cells fewer than the 1.2 one at about the same
area, although the third ``fam`` stages add registers. The cause was not
traced. The table below compares the 1.2 netlist of run ``cost1`` with the
3.0 one.

==================================  ===============  ===============
Figure                              1.2 (``cost1``)  3.0 (``fast1``)
==================================  ===============  ===============
Cells at synthesis                  92,687           87,982
Cell area at synthesis (um2)        11,007.9         11,009.2
Utilization at synthesis            51.79%           51.79%
Placed WNS before repair (ps)       -27.0            +20.9
Endpoints under +30 ps, placed      372              34
Placed WNS after repair (ps)        +36.2            +40.2
Cells resized by the repair         308              4
==================================  ===============  ===============

Before the repair only the result port's outputs are under +30 ps, through
the select after the new result buffer. The table below lists them
(``3_4_place_resized.odb``, ideal clocks).

=========  ======================  =========  ================  =====  ===================================================
Unit       Path class              Endpoints  Worst slack (ps)  Depth  Worst path
=========  ======================  =========  ================  =====  ===================================================
evaluator  output port (res_data)  34         21.1              8      u_evaluator.buffer_write_pointer[1] to res_data[17]
=========  ======================  =========  ================  =====  ===================================================

After the repair every class is over +40 ps. The table below lists the
endpoints under +60 ps (``3_place.odb``).

==============  ========================  =========  ================  =====  ============================================================================================
Unit            Path class                Endpoints  Worst slack (ps)  Depth  Worst path
==============  ========================  =========  ================  =====  ============================================================================================
evaluator       output port (res_data)    56         40.2              7-8    u_evaluator.buffer_write_pointer[1] to res_data[56]
evaluator lane  accumulate                2          47.9              18     u_evaluator.g_lane[0].u_lane.first_re to u_evaluator.g_lane[0].u_lane.accumulator_re[1][120]
evaluator       res_ready load enable     1          51.4              7      res_ready to u_evaluator.over_limit
evaluator       output port (over_limit)  1          53.4              5      u_evaluator.over_limit to over_limit
evaluator       output port (res_last)    1          54.4              8      u_evaluator.buffer_write_pointer[1] to res_last
table port      control fanout            9          59.1              15     u_evaluator.buffer_read_pointer[0] to u_table_port.half0_data[11]
==============  ========================  =========  ================  =====  ============================================================================================

The floorplan check passed every line on the 1.2 placement of run ``cost1``
(regions filled 9.4 to 46.0%, eight chains of 1,269 and 1,270 flops, one
lockup latch), and the same floorplan holds the 3.0 netlist.

2. Clock tree and global route
==============================

The table below gives the figures at SS in the ``func`` mode; clock figures
are the tree scripts' estimates.

==================  ==========================================================
Stage               Figures
==================  ==========================================================
Clock tree          10,779 flops on 1,156 leaves; insertion 361.0 ps, window
                    63.8 ps at SS; 226.9 ps and 48.1 ps at FF; setup -130.1
                    ps at a lane clock gate before repair and +22.0 ps after,
                    hold +15.0 ps with 4,923 hold buffers
Global route        13.27% of the resources, no overflow; setup -37.4 ps on
                    21 endpoints before repair and +16.1 ps after (6 cells
                    resized), hold +15.0 ps with 248 hold buffers
==================  ==========================================================

3. First IR run
===============

The first IR run came before the 3.0 placement closed, on the routed
database of run ``trial12`` (the same floorplan and grid with the 1.2
netlist), after ``global_connect``: ``signoff run signoff/rpe_fast.toml
--only ir -D final=ir30b -D synth=cost12``. At the workload's activity and
1.1 GHz the block draws 92.8 mW, and the static drop is 1.51% on VDD and
1.53% on VSS (10.7 mV), under the 1.8% at which the channel straps would be
tightened. The 1.0 straps are kept.

4. Checks seen to fail
======================

``fast/tests/outline_ceiling.sh`` pads the synthesized netlist with
unconnected buffers to 13,100.1 um2 of cells, 55.06% of the core. The outline
script stopped with ``FLW-1402`` and the floorplan check failed its
utilization line, as they should:

.. code-block:: text

   [ERROR FLW-1402] utilization 55.06% at synthesis is above the ceiling of 55.0%: 13100.1 um2 of cells against 13064.2 um2
   FAIL  utilization      55.06% of the core at the synthesized netlist, 13100.1 um2 of cells (at most 55.0%, 13064.2 um2; the slot fixes the outline)
   PASS outline_ceiling both checks stop on the padded netlist

The digest list of released inputs, grown to the 2.0 build at commit
``3eda94b``, was checked in a scratch clone: it passed 302 files, then
failed on a changed 2.0 script, on a pending row for ``rpe_compact`` and on a
renamed section marker, and passed with a pending row for ``rpe_fast``:

.. code-block:: text

   changed  compact/scripts/floorplan.tcl: sha256 9602d1ba..., list 7a0f9ee3...
   FAIL release_inputs 1 mismatch against 302 listed files
   changed  signoff/pending (rows other than rpe_fast): sha256 d6ed0942..., list e3b0c442...
   FAIL release_inputs 1 mismatch against 302 listed files
   PASS release_inputs 302 files
   marker   Makefile: list has 'Makefile (above "# Release 3.0")', Makefile no longer holds a line starting with '# Release 3.0'

5. Not checked
==============

The placed tables use ideal clocks and placement parasitics. The clock
figures above are estimates. Hold at placement was not timed.
