..
   ---------------------------------------------------------------------------
   pass4.rst    Run pass4: make signoff from a clean checkout
   ---------------------------------------------------------------------------

=====================================================
Run ``pass4``: ``make signoff`` from a Clean Checkout
=====================================================

Run ``pass4`` is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` from a
clean clone of commit ``aa50a94``, with an empty ``build/``, on 15 cores and
47 GB. It is the first run of the review's clock-tree fixes (R21 to R32)
beyond global routing. Every stage, the ECO stage, the hand-off views, the
sign-off run and the own checks ran in 2 h 43 min. The only failure was
``rebuilt``, because the Liberty views of run ``pass2`` were still committed.
The views were renewed from this run (commit ``9b55530``), and the release run
on the same build then passed (section 6).

1. Stages
=========

The table below gives each stage's time and main figures.

===================  ========  ==============================================================
Stage                Time      Figures
===================  ========  ==============================================================
synthesis            3 min     93,624 cells, as in runs ``pass1`` and ``pass2``
global placement     19 min    28 routability loops, none reaching the target (section 5)
placement            2 min     setup WNS +68.9 ps at SS on the flow's constraints, TNS 0
clock tree           7 min     insertion 349.4 / 215.3 ps, window 50.1 / 39.0 ps (SS / FF)
tree repair          in tree   setup +29.6 ps, hold +11.3 ps, 4,678 hold buffers
global route         5 min     0 overflow, 14.08%; 155 hold buffers; no setup miss at 15 ps
detailed route       50 min    0 markers after 7 iterations; 582.5 mm, 895,836 vias; 36.5 GB
finish and ECO       40 min    setup +40.4 ps SS, hold +5.3 ps FF on extracted wires
hand-off views       4 min     every view; LEF equal to the committed one
sign-off             22 min    27 passed, ``rebuilt`` failed
own checks           8 min     9 of 9 passed
===================  ========  ==============================================================

The tree stage's figures are on placement estimates. Its log gives the
result of the review's fixes:

::

    [INFO FLW-0971] tree after tuning: 1052 leaves, 9800 flops, SS 314.8 to 349.4 ps (mean 334.4), FF 184.7 to 215.3 ps (mean 197.9)
    [INFO FLW-0977] clk at SS: flop mean 334.4 ps, insertion 349.4 ps, window 50.1 ps (flops alone 50.1)
    [INFO FLW-0978] clk at FF: flop mean 197.9 ps, insertion 215.3 ps, window 39.0 ps (flops alone 39.0)

The SRAM lead loop settled in four passes (111, 22, 2 and 0 stages changed),
where run ``pass2``'s changed 7 stages on every pass (R24).

2. ECO stage
============

::

    [INFO FLW-0985] shift mode before the ECO: setup 4805.3 ps, hold -61.2 ps
    [INFO RSZ-0032] Inserted 15 hold buffers.
    [INFO FLW-0980] round 1: setup 40.5 ps, hold 1.8 ps, 2 slew and capacitance violations
    [INFO FLW-0982] round 1: 40 nets to route, 0 of them without a global route
    [INFO FLW-0980] round 2: setup 40.4 ps, hold 5.3 ps, 0 slew and capacitance violations
    [INFO FLW-0981] round 2: no net changed

Round 1 added one repeater and 7 hold buffers. The router took the 40 changed
nets from 316 markers to 0 in four iterations, and round 2 changed nothing.

3. Sign-off
===========

The sign-off run of ``make signoff`` (``reports/signoff_pass4.txt``) failed
``rebuilt`` alone:

::

    FAIL  rebuilt      1 of 3 items passed, 0 s
            fail handoff/rpe_slow.lib: 2006 entries differ from build/handoff/rpe_slow.lib: lu_table_template/index_1 (11.52000 against 1.44000), rpe/clk/timing/cell_rise/values (262.87772 against 254.36243), ...
    SIGNOFF FAIL rpe (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The committed Liberty was run ``pass2``'s, and this run's tree differs, so
its clock-to-output arcs moved by 8 to 10 ps at SS. The load index of the
table template also changed (1.44 to 92.16 fF against 11.52 to 737.28 fF),
since the model's index follows the design. The LEF was equal. ``lock`` had
nothing to compare, because the clean clone stood where no locked limits lie
beside it, and the release run compared them (section 6).

The table below compares the main figures with run ``pass2``.

=====================================  ========================  ========================
Figure                                 ``pass2``                 ``pass4``
=====================================  ========================  ========================
setup slack, worst mode and corner     +49.5 ps (``func``, SS)   +40.4 ps (``func``, SS)
hold slack, worst mode and corner      +4.2 ps (FF)              +3.5 ps (removal, FF)
port registers from the mean arrival   26.4 ps                   25.3 ps (SS)
clock-pin slew at TT                   29.4 ps                   27.3 ps
static IR drop, worst rail             1.40%                     1.40% (9.8 mV, VSS)
routing and deck markers               0                         0
power at the workload                  86.2 mW                   86.3 mW (63.7 mW SRAMs)
cell area                              11,926 um2                11,929 um2
wire length                            581.5 mm                  582.6 mm
=====================================  ========================  ========================

The worst setup path is inside the correlator's product
(``sample_ref[7]`` to ``u_k3.sum_q[23]``). The worst hold-type slack is the
removal check of the ``ring_rst_n`` synchronizer in shift mode at FF
(+3.5 ps), and the worst hold path (+5.3 ps at FF) ends on
``u_accum_sram.u_macro/wd_in[61]``. The SRAM power in the power list
is the same as in run ``pass2``: 2.819 to 2.820 mW per 256x64, 2.819 mW per
256x128 (3.019 mW with the adder), 2.844 to 2.847 mW per 64x256 and 2.819 mW
for the 64x28. No instance falls below its specified figure.

4. Own checks
=============

Every own check passed (``reports/own_checks_pass4.txt``). The clock-arrival
table is ``clock_arrival_pass4.rpt`` (``make clock-table CLOCK_RUN=pass4``),
and ``clock_tree_pass4.png`` is the tree at SS on the extracted wires (``make
clock-picture CLOCK_RUN=pass4``). The table below gives the headline figures,
with run ``pass2``'s in parentheses.

===========================  =====================  =====================
Figure                       SS                     FF
===========================  =====================  =====================
``clk`` flop mean            294.8 ps (299.3)       202.5 ps (204.2)
insertion (latest pin)       316.9 ps (325.7)       220.4 ps (222.1)
window, with SRAM pins       51.3 ps (52.4)         40.4 ps (40.2)
SRAM leads on the mean       6.5 to 29.2 ps         5.5 to 22.5 ps
``ring_clk`` flop mean       322.0 ps (325.1)       197.6 ps (199.6)
===========================  =====================  =====================

Hold buffers are 2.97% of the cell area and SLVT cells 16.17% of the cells.
Scan shift passes through all eight chains of 1,259 flops, and the four-state
simulation, utilization (53.23%), the M7 reservation (0 overlaps) and the
floorplan check pass.

5. Global placement
===================

Global placement took 19 min 27 s at twelve threads. Its routability mode ran
28 loops, each reverting to a snapshot and inflating cells by about 0.3%,
while its estimate fell only from 1.171 to 1.088, and then gave up:

::

    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1707
    [INFO GPL-0042] Number of overflowed tiles: 1135 (0.55%)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Global routing of the same placement found no overflow at 14.08% of the
resources. The placer's estimate is RUDY, a wire density over each net's
bounding box, and not the router's. The RUDY heat map of the placed database
(``gui::dump_heatmap RUDY`` on ``3_3_place_gp.odb``) has 463 of 205,134 tiles
over 100%, up to 248%, and they lie along the SRAM pin columns: 192 at the
west edge of the excitation SRAMs (x 160 to 180 um, y 80 to 160 um) and 224
between the capture and weight SRAMs (x 40 to 100 um, y 80 to 160 um). The
pins of a fixed macro cannot be spread by inflating cells, so the loops cannot
reach their target, while the router takes these nets over the SRAMs on M5 to
M7. No setting was changed, since this run is the release's. Trial
``gplfast`` (``placement_gplfast.rst``) placed the same floorplan without the
routability mode, in half the CPU time and with no overflow at global
routing.

6. Release run
==============

The Liberty views were renewed from this run (commit ``9b55530``), and
``runs/signoff.csv`` from its record (commit ``747d6ce``). ``signoff run
signoff/rpe.toml --release`` then ran from a clean clone of ``747d6ce`` beside
the locked limits, on this run's build (22 min at fourteen threads). The flow's
inputs are the same at ``aa50a94`` and ``747d6ce``: only the Liberty views, a
Makefile target for the clock-tree picture and its script, and records
differ.

Every check passed (``reports/signoff_release.txt``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        45 of 45 items passed, 232 s
    PASS  drc          3 of 3 items passed, 1197 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rpe: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of the ``make signoff`` run, since the database is
the same.

7. Run pass5: ``make signoff`` at the release commit
====================================================

Run ``pass5`` is ``make signoff NUM_CORES=12`` from a clean clone of
``747d6ce`` beside the locked limits, with an empty ``build/``, so that one
``make signoff`` from a clean checkout gives the verdict with the renewed
views in place. Every stage repeated run ``pass4``: the ECO stage printed the
same lines (round 2: setup 40.4 ps, hold 5.3 ps), and the LEF and both
Liberty files that it built are byte for byte those of run ``pass4``. Its
sign-off run (``reports/signoff_pass5.txt``) compared the record with
``runs/signoff.csv`` instead of writing it:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        45 of 45 items passed, 284 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rpe: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal the release run's, and every own check passed with run
``pass4``'s figures (``reports/own_checks_pass5.txt``). The run took 2 h 28 min
at twelve threads.

