..
   ---------------------------------------------------------------------------
   eco1.rst    Release 1.1 ECO on the 1.0 final database
   ---------------------------------------------------------------------------

==============================================
Run ``eco1``: release 1.1 as a functional ECO
==============================================

1. Change
=========

Release 1.1 adds the ring registers ``OVER_COUNT`` (0x000A) and ``OVER_SEEN``
(0x000B) of the specification, section 4.6. The RTL change is
``eco/rpe_1_1_rtl.patch``: a 9-bit record counter and its copy register in
``rpe_evaluator``, the sticky bit in ``rpe_regs``, and the two fields ORed into
read-data bits 8:0 ahead of the read register. The bench change is
``eco/rpe_1_1_bench.patch`` (run ``bench11``). ``make eco-source`` applies both
to a copy of ``rtl/`` and ``tb/``, and ``make eco-synth`` synthesizes the copy
with the 1.0 flow settings (93,087 cells, variant ``synth11``). The 1.0 RTL,
constraints and flow scripts are unchanged.

Run ``eco1`` is ``make eco-layout NUM_CORES=12`` on run ``pass5``'s final
database, the 1.0 release rebuilt by ``make signoff`` from a clean checkout.
It ran from the working tree at commit ``8a48324``. The hand-off views, the
own checks and ``signoff run signoff/rpe_eco.toml --record`` followed at
commit ``d0a7c0a``, whose ECO scripts are those of ``8a48324``.

2. Gate patch
=============

``eco/scripts/eco_logic.tcl`` adds the gates and flops by name, with the
registers named as synthesis names them in the 1.1 netlist. Each new or
changed register gets the next-state function that synthesis gives it, built
from the 1.0 registers' inverted outputs (the kit's scan flops have only QN).
The table below gives the patch.

====================================  =====  =========================================================
Part                                  Cells  Content
====================================  =====  =========================================================
pass end and acceptance               7      ``pass_done``, ``pass_busy``, ``pass_accept``, clear, count enable
record counter ``over_records[8:0]``  44     9 scan flops, increment with carry chain, clear
copy ``over_count[8:0]``              36     9 scan flops, select and reset
address decode                        10     0x000A and 0x000B from ``reg_address``
sticky bit ``over_seen``              7      1 scan flop, write strobe, set, clearing write, reset
read path                             13     request and reset enables, AO21 and AO221 into bits 8:0
reset taps                            2      one buffer on each of the two nearest reset copies
====================================  =====  =========================================================

The read register of bits 8:0 keeps its 1.0 input logic. The patch moves its D
pin onto an AO21 (an AO221 for bit 0) whose third input is the 1.0 net, which
is exact because the 1.0 read mux gives zero at both new addresses.
``equiv`` proves the patched netlist equal to the resynthesized 1.1 RTL, and
``rtl`` proves it against the patched Verilog (section 6).

The first trial loaded the reset flop's own output with twelve new inputs,
which broke its slew limit (350.5 ps against 320 ps at ``place9847/A``), and
repair could not buffer a net with do-not-touch loads::

   [ERROR RSZ-3006] Failed to insert buffer before loads for net _010097_

The reset now reaches the new logic through two tap buffers, each on the
buffered copy of the reset whose driver lies nearest its group, so the 1.0
nets each gain one short stub.

3. Placement, scan and clock
============================

Fill gives way where a new cell goes. Every new cell starts at the mean place
of the cells that it shares a net with, and the legalizer moves only new
cells, with every 1.0 cell locked (largest move 12.2 um). Each session stops
if a 1.0 cell changed master, place or orientation, and ``frozen`` compares
the result with the 1.0 database.

The spare clusters of ``eco/scripts/eco_spares.tcl`` go into every 40 x 40 um
window of the core that is less than half macro: 31 clusters of 21 cells, 651
cells and 72.77 um2, with 62 spare flops. Nine of the 40 windows are mostly
macro. The count is 31 rather than the 26 that the standard-cell area alone
gives, because windows that are partly macro still hold a full cluster.

New flops take the clock and scan enable of the nearest 1.0 register of their
group on a free-running leaf (``over_limit``, ``final_presented``,
``res_valid``, ``over_flag``, ``average_pipe[6]``, ``pass_running`` for the
evaluator, ``reg_read_data[8:0]`` for the registers). Spare flops take the
nearest free-running leaf. ``eco/scripts/eco_scan.tcl`` then puts the 81 new
and spare flops into the nearest link of the ``clk`` part of the chains and
rewrites the chain file, as the table below gives.

=====  ======  =====  =====================
Chain  Before  After  Added scan wire (um)
=====  ======  =====  =====================
0      1,259   1,269  38.6
1      1,259   1,269  6.7
2      1,259   1,269  129.6
3      1,259   1,269  272.3
4      1,259   1,269  517.1
5      1,259   1,270  11.0
6      1,259   1,269  19.1
7      1,259   1,269  150.6
=====  ======  =====  =====================

The spare flops of the north-east windows sit at the end of long leaf wires.
They give the latest clock pin (``spare_x7y4_flop_1``, 329.2 ps at SS) and
the highest clock-pin slew at TT (``spare_x6y4_flop_1``, 57.4 ps against the
limit of 60 ps), and they widen the window at SS from 51.3 to 63.5 ps. Every
figure stays within its limit, and the review table keeps this as an open
finding.

4. Routing and repair
=====================

The first session routes the 344 nets whose pins changed, with every other
wire kept. The router took five passes and 26 min 40 s at twelve threads,
with a peak of 37.7 GB::

   [INFO DRT-0199]   Number of violations = 1519.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Repair then runs on extracted wires only. On global-route estimates the 1.0
nets read far from their sign-off figures (hold -50.3 ps at the accumulation
SRAM inputs, which pass at sign-off). The shift session found no hold miss
(+4.3 ps at FF). The function-mode session found 24 hold endpoints at FF on
new scan links, inserted 32 hold buffers and routed 56 nets, and a second
round changed nothing::

   [INFO FLW-0975] round 1: setup 40.6 ps, hold -31.8 ps, 0 slew and capacitance violations
   [INFO RSZ-0032] Inserted 32 hold buffers.
   [INFO FLW-0975] round 2: setup 40.6 ps, hold 4.4 ps, 0 slew and capacitance violations
   [INFO FLW-0977] ECO round_2: no net changed
   [INFO FLW-0974] ECO: every released cell keeps its master and place

5. Frozen figures
=================

The ``frozen`` check of ``signoff/rpe_eco.toml`` compares the final database
with run ``pass5``'s. The table below gives its figures.

======================  =====
Figure                  Value
======================  =====
cells added             802
cells removed           0
cells resized           0
cells moved             0
nets routed again       602
======================  =====

The 802 cells are the 119 of the patch, the 651 spare cells and the 32 hold
buffers. Fill and decap are outside the check's comparison, so they need no
``except`` entry, and an entry for them fails it (``frozen.except names that
match no change: FILLER_*`` on the placed trial).

6. Timing before and after
==========================

The table below gives the sign-off command's worst slack in each mode and
corner, for release 1.0 (run ``pass5``) and 1.1 (run ``eco1``), in ps.

======  ======  ============  ============  ===========  ===========
Mode    Corner  Setup 1.0     Setup 1.1     Hold 1.0     Hold 1.1
======  ======  ============  ============  ===========  ===========
func    SS      +40.4         +40.6         +6.7         +6.7
func    TT      +206.9        +207.7        +9.9         +6.7
func    FF      +266.9        +266.0        +5.3         +4.4
shift   SS      +4,805.4      +4,809.2      +6.7         +6.7
shift   TT      +4,869.0      +4,871.4      +9.9         +6.7
shift   FF      +4,904.1      +4,905.7      +5.3         +4.4
======  ======  ============  ============  ===========  ===========

The removal check of the ring reset synchronizer in shift mode at FF gives
+3.5 ps in 1.0 and +3.6 ps in 1.1, the least slack of each release. The worst hold at TT and FF in function mode is now a scan link
from a spare flop (``spare_x2y2_flop_1/QN`` to
``u_tracker.operand_power[30]/SI``). The worst paths through the new logic
(``make eco-paths``) are:

======  ======  ====================================  ===============================================
Mode    Corner  Setup                                 Hold
======  ======  ====================================  ===============================================
func    SS      +98.8 ps at ``reg_read_data[5]/D``    +26.0 ps at a power-unit flop's SI
func    FF      +524.4 ps at ``reg_read_data[5]/D``   +16.2 ps at the same SI
shift   SS      --                                    +44.8 ps at ``over_count[0]/SI``
shift   FF      --                                    +17.6 ps at ``over_count[0]/SI``
======  ======  ====================================  ===============================================

7. Sign-off and own checks
==========================

``signoff run signoff/rpe_eco.toml -j 12 --record`` gave SIGNOFF PASS, 30
checks passed and 4 with nothing to judge (``reports/signoff_eco1.txt``),
with ``equiv``, ``rtl``, ``frozen``, ``gatesim``, ``drc``, ``lvs`` and
``routing`` among them. It wrote the ``rpe_eco`` rows of ``signoff.csv``. The
own checks of ``tests/own/run.sh`` on the 1.1 database all pass
(``reports/own_checks_eco1.txt``): the scan-shift simulation through the
eight chains, the four-state simulation of the 1.1 RTL, the clock-arrival
table (329.2 ps and 63.5 ps at SS, 228.4 ps and 48.3 ps at FF), the hold-buffer
share (2.96%), the SLVT share (16.03%), utilization, the M7 reservation and the
floorplan check with the new chain lengths.

That sign-off run did not judge the 1.1 bench. ``make eco-full-signoff`` did
not lay out the patched sources first, and the source copy under
``build/eco11/src/`` held the 1.1 RTL beside the 1.0 bench, copied before the
bench patch existed. Its ``bench``, ``coverage``, ``mutants`` and ``gatesim``
figures are therefore those of the 1.0 bench on the 1.1 RTL, which never
reads the new registers, and mutant 28 (a write to ``OVER_SEEN`` that never
clears it) survived for that reason (29 of 30). The target now depends on
``make eco-source``. The 1.1 bench catches mutant 28 (run ``bench11``).

8. Repeat from a clean checkout: run ``eco2``
=============================================

Run ``eco2`` repeated the ECO from a clean clone of commit ``e72f423``, on the
1.0 final database of run ``pass6`` (``make signoff`` from a clean clone of
``f830c8e``, which equals run ``pass5`` byte for byte; ``pass6.rst``):
``make eco-synth`` and ``make eco-layout`` at twelve threads (58 min), then
``make eco-handoff``, ``signoff run signoff/rpe_eco.toml --release``, ``make
eco-own-checks`` and ``make eco-paths``. The table below compares it with run
``eco1``.

===========================================  ==================================================
Item                                         Result
===========================================  ==================================================
Router passes and ECO lines                  the same as in run ``eco1``
Final netlist, final DEF, chain file         byte-equal to run ``eco1``'s
LEF and Liberty of ``make eco-handoff``      byte-equal to ``handoff/1.1/``
Own checks                                   every check passes, with run ``eco1``'s figures
                                             (``reports/own_checks_eco2.txt``)
Worst paths through the new logic            the same as in run ``eco1``
Release run on ``e72f423``                   SIGNOFF FAIL: 30 checks passed, ``gatesim``
                                             failed on one run (below)
Release run on ``ef7aecd``                   SIGNOFF PASS: 31 passed, 3 with nothing to
                                             judge
===========================================  ==================================================

The release run was the first sign-off run with the 1.1 bench, and its
``gatesim`` failed one run on the final netlist at every start::

   FAIL  gatesim      23 of 24 items passed, 1350 s
         fail final/test=resets,seed=11: fails from seed1, seed2, seed3, ones:
         BENCH FAIL 146729.500 ns core edge 146636: dpd_gnt rose with dpd_req low,
         after: NOTE 146727.730 ns core edge 146634: scan_mode and scan_en held
         high between passes

The bench held ``scan_en`` high between passes to show that the new
registers keep their values. In RTL that only opens the clock gates, but on
the netlist it shifts every scan flop, which the specification lets
overwrite both registers, and the design state with them. The bench now holds
``scan_mode`` alone (commit ``ef7aecd``). On run ``eco2``'s build,
``signoff run signoff/rpe_eco.toml --only lock,design,bench,gatesim`` then
passed 16 of 16 bench items and 24 of 24 gate-simulation items
(``reports/signoff_eco2_gatesim.txt``). The release run on the same build and
that bench gave SIGNOFF PASS, 31 passed and 3 with nothing to judge, with
mutant 92 the only survivor (``reports/signoff_eco2_release.txt``)::

   PASS  gatesim      24 of 24 items passed, 1042 s
   PASS  mutants      2 of 2 items passed, 1370 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rpe_eco: 31 passed; not applicable: antenna, levels, faults

9. Not covered
==============

Runs ``eco1`` and ``eco2`` ran the 1.1 part of ``make signoff`` on its own,
after the 1.0 part had run (``eco2`` from a clean clone, on run ``pass6``'s
build). Run ``pass7`` (``pass7.rst``) later ran both releases in one ``make
signoff`` from an empty build, with a layout byte-equal to these runs'. The
limits of the 1.0 sign-off (no antenna rules, no device-level LVS,
typical-only SRAM views, the DRC deck on a sample of windows) hold for 1.1
unchanged.
