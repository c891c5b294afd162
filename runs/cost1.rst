..
   ---------------------------------------------------------------------------
   cost1.rst    Cost table of the 1.2 function at 909 ps
   ---------------------------------------------------------------------------

==================================================
Run ``cost1``: the 1.2 function at 909 ps
==================================================

Run ``cost1`` measures what the 1.2 netlist misses at the 3.0 clock, before
any RTL change. It has three parts, each timed at SS in the ``func`` mode of
``fast/constraints/rpe_func.sdc`` (``clk`` at 909 ps, 30 ps setup
uncertainty, 5% OCV, 10% on the SRAMs):

* The routed 1.2 database of run ``pass9`` (its ``6_final.odb`` with the
  flow's SPEF), timed with its clock tree.
* Variant ``cost12``: the 1.2 source copy synthesized with the 909 ps clock
  and placed by the 3.0 flow in the 1.0 outline, with scan flops, clock
  gates, spares and chains, timed with ideal clocks on placement parasitics
  (``make -C fast place VARIANT=cost12 RTL_DIR=build/eco12/src/rtl
  NUM_CORES=8``, commit ``4818d6a``). Synthesis gave 92,687 cells and
  11,007.9 um2, 51.79% of the 1.0 core.
* Variant ``cost12r``: the same placement after a setup repair to a 40 ps
  margin with ideal clocks, the step that ``fast/scripts/place_repair.tcl``
  now adds after detailed placement.

``fast/scripts/cost_paths.tcl`` lists the worst path to every endpoint under
the margin, and ``fast/scripts/cost_table.py`` groups them by unit and path
class. Depth counts the cells between the launching register (or input port)
and the capturing one. The class "control fanout" is a path with a net of 16
or more loads that fits no other class.

1. Routed 1.2 database at 909 ps
================================

The routed database misses on 53 endpoints, worst -50.4 ps, TNS -1,199.5 ps.
Nearly all of them are the first ``fam`` stage of one correlator lane, whose
multiplier inputs come from ``sample_ref``. The table below lists the
endpoints under 0 ps.

==============  ==========================  =========  ================  =====  =====================================================================================================
Unit            Path class                  Endpoints  Worst slack (ps)  Depth  Worst path
==============  ==========================  =========  ================  =====  =====================================================================================================
correlator      fam first stage (products)  49         -50.4             13-15  u_correlator.g_lane[0].sample_ref[7] to u_correlator.g_lane[0].u_product.g_conjugate.u_k3.sum_q[23]
evaluator lane  control fanout              1          -22.5             9      u_evaluator.g_element_select[6].element_select[0] to u_evaluator.g_lane[1].u_lane.steering_phasor[14]
corrector       fam first stage (products)  3          -7.6              12-14  u_corrector.gain[17] to u_corrector.u_product.g_product.u_k2.sum_q[11]
==============  ==========================  =========  ================  =====  =====================================================================================================

The table below lists the endpoints under +30 ps. No SRAM read path, no
``res_ready`` path and no port path of the routed database is under +19 ps.

==============  ==========================  =========  ================  =====  ================================================================================================================
Unit            Path class                  Endpoints  Worst slack (ps)  Depth  Worst path
==============  ==========================  =========  ================  =====  ================================================================================================================
correlator      fam first stage (products)  115        -50.4             12-16  u_correlator.g_lane[0].sample_ref[7] to u_correlator.g_lane[0].u_product.g_conjugate.u_k3.sum_q[23]
evaluator lane  control fanout              5          -22.5             9-10   u_evaluator.g_element_select[6].element_select[0] to u_evaluator.g_lane[1].u_lane.steering_phasor[14]
corrector       fam first stage (products)  41         -7.6              11-15  u_corrector.gain[17] to u_corrector.u_product.g_product.u_k2.sum_q[11]
table port      control fanout              44         0.6               14     u_table_port.read_pointer[9] to u_table_port.half0_data[61]
correlator      fam first stage (squares)   17         3.1               12-17  u_correlator.g_lane[1].sample_ref[25] to u_correlator.g_lane[1].u_square_re.sum_q[16]
evaluator lane  fam first stage (products)  8          6.9               11-14  u_evaluator.g_lane[0].u_lane.steering_phasor[11] to u_evaluator.g_lane[0].u_lane.u_cmul.g_product.u_k3.sum_q[20]
registers       register to register        1          7.9               12     u_evaluator.res_valid to u_regs.reg_read_data[5]
ring node       input port (scan_in)        1          8.6               4      scan_in[3] to u_ring_node.early_valid[0]
power unit      fam first stage (squares)   21         11.5              14-17  u_evaluator.u_power_unit.operand_re[22] to u_evaluator.u_power_unit.u_square_re.sum_q[47]
DPD port        register to register        1          12.8              10     u_table_port.address_q[9] to u_dpd_port.dpd_gnt
evaluator lane  accumulate                  1          15.0              15     u_evaluator.g_lane[0].u_lane.first_im to u_evaluator.g_lane[0].u_lane.accumulator_im[1][121]
DPD port        control fanout              3          19.6              6-7    u_dpd_port.read_select[1] to u_dpd_port.dpd_rdata[21]
==============  ==========================  =========  ================  =====  ================================================================================================================

2. Placed 1.2 netlist at 909 ps
===============================

Placed with ideal clocks and no setup repair, the netlist misses on 27
endpoints, worst -27.0 ps, TNS -279.6 ps. The lanes' complex products are
worst here, since the placement of run ``cost12`` spreads their multiplier
inputs over the lane channel. The table below lists the endpoints under 0 ps.

==============  ==========================  =========  ================  =====  ===============================================================================================================
Unit            Path class                  Endpoints  Worst slack (ps)  Depth  Worst path
==============  ==========================  =========  ================  =====  ===============================================================================================================
evaluator lane  fam first stage (products)  12         -27.0             11-12  u_evaluator.g_lane[0].u_lane.steering_phasor[9] to u_evaluator.g_lane[0].u_lane.u_cmul.g_product.u_k2.sum_q[15]
correlator      fam first stage (squares)   5          -15.6             14-18  u_correlator.g_lane[1].sample_ref[7] to u_correlator.g_lane[1].u_square_im.sum_q[25]
correlator      fam first stage (products)  5          -12.1             16-20  u_correlator.g_lane[0].sample_ref[5] to u_correlator.g_lane[0].u_product.g_conjugate.u_k2.sum_q[20]
evaluator lane  accumulate                  2          -6.9              22-23  u_evaluator.g_lane[0].u_lane.first_im to u_evaluator.g_lane[0].u_lane.accumulator_im[1][121]
power unit      accumulate                  2          -1.7              21     u_evaluator.u_power_unit.first_pipe[5] to u_evaluator.u_power_unit.total[61]
power unit      fam first stage (squares)   1          -0.6              14     u_evaluator.u_power_unit.operand_re[6] to u_evaluator.u_power_unit.u_square_re.sum_q[20]
==============  ==========================  =========  ================  =====  ===============================================================================================================

The table below lists the endpoints under +30 ps, 372 in 14 classes.

==============  ==========================  =========  ================  =====  ===============================================================================================================
Unit            Path class                  Endpoints  Worst slack (ps)  Depth  Worst path
==============  ==========================  =========  ================  =====  ===============================================================================================================
evaluator lane  fam first stage (products)  22         -27.0             10-13  u_evaluator.g_lane[0].u_lane.steering_phasor[9] to u_evaluator.g_lane[0].u_lane.u_cmul.g_product.u_k2.sum_q[15]
correlator      fam first stage (squares)   36         -15.6             12-18  u_correlator.g_lane[1].sample_ref[7] to u_correlator.g_lane[1].u_square_im.sum_q[25]
correlator      fam first stage (products)  110        -12.1             13-21  u_correlator.g_lane[0].sample_ref[5] to u_correlator.g_lane[0].u_product.g_conjugate.u_k2.sum_q[20]
evaluator lane  accumulate                  10         -6.9              20-23  u_evaluator.g_lane[0].u_lane.first_im to u_evaluator.g_lane[0].u_lane.accumulator_im[1][121]
power unit      accumulate                  11         -1.7              17-21  u_evaluator.u_power_unit.first_pipe[5] to u_evaluator.u_power_unit.total[61]
power unit      fam first stage (squares)   41         -0.6              14-18  u_evaluator.u_power_unit.operand_re[6] to u_evaluator.u_power_unit.u_square_re.sum_q[20]
capture         control fanout              27         1.2               13-21  u_capture.g_path[1].chain[4] to u_capture.g_path[1].elapsed[4]
evaluator       res_ready load enable       40         3.2               5-6    res_ready to u_evaluator.res_data[53]
table port      register to register        19         4.5               14-16  u_table_port.read_pointer[9] to u_table_port.steer_sram_write[7]
correlator      accumulate                  7          12.8              20-21  u_correlator.g_lane[1].u_product.p_re[12] to u_correlator.g_lane[1].sum_re[40]
corrector       fam first stage (products)  14         13.4              14-16  u_corrector.gain[15] to u_corrector.u_product.g_product.u_k2.sum_q[17]
tracker         register to register        12         22.0              21     u_tracker.gain_re[2] to u_tracker.gain_sram_write_data[24]
table port      control fanout              21         23.8              15-16  u_table_port.read_pointer[9] to u_table_port.half0_data[16]
correlator      register to register        2          26.7              20     u_correlator.g_lane[1].u_square_im.z[0] to u_correlator.g_lane[1].power[32]
==============  ==========================  =========  ================  =====  ===============================================================================================================

3. Placed and repaired
======================

A setup repair at placement (``repair_timing -setup -setup_margin 40``,
ideal clocks, placement parasitics) took the same placement to +36.2 ps
worst, with 308 cells resized (261 of them by threshold voltage) and no
buffer added. The table below lists the endpoints under +60 ps.

==============  ==========================  =========  ================  =====  ===============================================================================================================
Unit            Path class                  Endpoints  Worst slack (ps)  Depth  Worst path
==============  ==========================  =========  ================  =====  ===============================================================================================================
power unit      fam first stage (squares)   84         36.2              13-18  u_evaluator.u_power_unit.operand_re[12] to u_evaluator.u_power_unit.u_square_re.sum_q[18]
correlator      accumulate                  25         36.8              18-21  u_correlator.g_lane[1].power[10] to u_correlator.g_lane[1].sum_power[41]
correlator      fam first stage (products)  117        37.5              14-19  u_correlator.g_lane[1].sample_ref[13] to u_correlator.g_lane[1].u_product.g_conjugate.u_k3.sum_q[21]
power unit      register to register        5          38.2              19-21  u_evaluator.u_power_unit.u_square_re.z[0] to u_evaluator.u_power_unit.magnitude[62]
power unit      accumulate                  11         38.2              20-22  u_evaluator.u_power_unit.first_pipe[5] to u_evaluator.u_power_unit.total[61]
evaluator lane  accumulate                  12         38.7              20-24  u_evaluator.g_lane[0].u_lane.first_im to u_evaluator.g_lane[0].u_lane.accumulator_im[1][122]
evaluator lane  fam first stage (products)  25         39.0              12-16  u_evaluator.g_lane[1].u_lane.steering_phasor[11] to u_evaluator.g_lane[1].u_lane.u_cmul.g_product.u_k3.sum_q[9]
corrector       fam first stage (products)  29         39.2              13-17  u_corrector.gain[21] to u_corrector.u_product.g_product.u_k3.sum_q[24]
table port      register to register        9          39.3              14-15  u_table_port.read_pointer[9] to u_table_port.steer_sram_write[7]
correlator      fam first stage (squares)   50         39.6              13-19  u_correlator.g_lane[0].sample_ref[8] to u_correlator.g_lane[0].u_square_im.carry_q[22]
evaluator       res_ready load enable       42         40.0              5-6    res_ready to u_evaluator.res_data[59]
capture         control fanout              30         40.7              13-21  u_capture.pin_chain[5] to u_capture.g_path[0].elapsed[10]
tracker         register to register        12         40.8              20     u_tracker.gain_re[2] to u_tracker.gain_sram_write_data[24]
correlator      register to register        7          42.5              19-21  u_correlator.g_lane[1].u_square_im.z[0] to u_correlator.g_lane[1].power[32]
capture         register to register        2          47.3              20-22  u_capture.g_path[1].elapsed[3] to u_capture.g_path[1].elapsed[15]
tracker         fam first stage (products)  1          52.7              13     u_tracker.gain_im[12] to u_tracker.u_product_im.carry_q[19]
evaluator       register to register        4          54.8              21     u_evaluator.average_old[37] to u_evaluator.difference_high[29]
evaluator       output port (over_limit)    1          56.0              3      u_evaluator.over_limit to over_limit
table port      output port (wt_ready)      1          56.8              4      u_table_port.wt_ready to wt_ready
table port      control fanout              9          57.9              16     u_table_port.read_pointer[9] to u_table_port.half0_data[16]
==============  ==========================  =========  ================  =====  ===============================================================================================================

4. Decisions
============

The first ``fam`` stage is the worst class in both timings and the one that
no sizing shortens much, since its depth is 12 to 21 cells. It takes the
third stage of review finding S5 (digit selects and multiplicand registered
after the recoder) in the correlator's products and squares, the lanes'
products, the power unit's squares and the corrector's product, where the
routed or placed slack is under +30 ps. The tracker's products are at +52.7
ps after repair and keep two stages.

The ``res_ready`` load enable (42 endpoints, +3.2 ps placed, +40.0 ps after
repair) is cut by the skid buffer of review finding S1, since its slack
depends on a 450 ps input budget that placement alone cannot move.

The accumulate class (lanes, power unit, correlator), the capture's timeout
counter, the table port's buffer read and the tracker's write data are all
over +36 ps after the placement repair and stay as they are. So does every
SRAM read path, the 16-way steering select and the DPD read select, none of
which is under +60 ps after repair, and every port path, none of which is
under +56 ps. The 3.0 flow keeps the placement repair.

5. Not checked
==============

The routed part reads the flow's single SPEF of run ``pass9``, not the
sign-off extraction. The placed parts use ideal clocks, so they hold no
clock skew, and the hold side was not timed.
