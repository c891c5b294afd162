..
   ---------------------------------------------------------------------------
   design_review.rst    Review findings of the rpe plan and their cover
   ---------------------------------------------------------------------------

=====================================
Radiated-Power Estimator Review Table
=====================================

1. Findings
===========

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding that held is listed below with its
failing case, its severity, the fix that the specification now carries, and
the bench run or flow run that covers it. Bench runs are named by their
``+test`` argument. A cover marked "open" has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a reset the corrector reads gains that were never written and the
       first pass adds to an unwritten running sum, so every result is unknown.
     - high
     - The sequencer initializes gains, averages, weights, excitations and
       steering before it accepts ``slot_start``.
     - ``first_slot``; the four-state simulation (run ``pass1``: pass)
   * - R2
     - The kit's models OR a write into the old word, so 5 + 3 is stored as 13;
       two shapes have empty models.
     - high
     - Own model of each shape: a write replaces the word, a read returns the
       old word, read data is unknown after a cycle without a read.
     - ``average`` (read-modify-write of every sum across passes); the
       sign-off command's gate simulation of the stitched netlist (run
       ``stitch``)
   * - R3
     - Registers behind idle clock gates see no edge during reset and keep
       their power-up values.
     - high
     - Each gate's enable is ORed with its domain's synchronized reset.
     - ``resets``; the four-state simulation, which checks the registers
       behind every clock gate and fails with the reset term removed
   * - R4
     - A Q0.14 gain cannot hold unity, a hot chain clips, and a large step
       diverges.
     - high
     - Gains in Q2.12, update with R' in [1/2, 1), saturation in the tracker
       and the corrector.
     - ``gain_track``
   * - R5
     - A running sum that only grows raises ``over_limit`` for compliant power
       and never clears it.
     - high
     - Leaky average with window register m, flag evaluated again at every
       pass end.
     - ``average``
   * - R6
     - Lane counts other than 2, 4 and 8 miss the grid-pass budget.
     - medium
     - ``LANES`` is 2, 4 or 8, and other values stop elaboration.
     - lane-count elaboration test (3 and 6 stop, 2, 4 and 8 elaborate);
       ``workload`` figure ``grid_pass_cycles``
   * - R7
     - A grant held over ``slot_start`` loses the slot, and weights written
       across the correct phase tear.
     - high
     - The grid pass runs in every slot; capture to correct are skipped while
       the grant is held or a load is open; a load closes at a commit.
     - ``skip``, ``weight_load``
   * - R8
     - A core reset alone breaks the port contracts: beats pair wrongly, DPD
       reads never return, words are lost silently.
     - high
     - ``res_last`` marks the second beat, a core reset drops the grant and
       cancels reads, the ring records the reset, and each port's loss is
       specified.
     - ``core_reset``
   * - R9
     - Back-to-back ring accesses outrun the four-phase crossing and a packet
       is lost.
     - medium
     - One access outstanding; a packet that finds the crossing open is
       answered busy.
     - ``ring``, ``resets``
   * - R10
     - An RVT clock tree exceeds 350 ps of insertion delay.
     - high
     - LVT or SLVT clock cells, clock wire estimated on M5.
     - clock-arrival table after the tree and after routing (run ``pass1``:
       missed, 403.6 ps at SS and 292.3 ps at FF after routing)
   * - R11
     - The logic budget omitted scan-flop delays and OCV, by 90 ps.
     - medium
     - 770 ps of logic per cycle.
     - placed timing at SS with scan flops, gates, OCV and uncertainty (run
       ``pass1``: +69.8 ps); the sign-off command's ``slack`` check after
       routing (run ``pass1``: -44.8 ps at SS on east port paths, open)
   * - R12
     - An SRAM lead and unbalanced gated branches do not fit one 80 ps window.
     - high
     - Equal depth for every flop group; SRAM clock pins on early taps after
       the tree.
     - clock-arrival table at both corners (run ``pass1``: missed, a 238.1 ps
       window at SS and 176.3 ps at FF after routing; SRAM pins -132.0 to
       +106.1 ps from the 45 ps lead)
   * - R13
     - The unit estimates and the outline disagree, and the core may be too
       short for the macro columns.
     - medium
     - The first synthesis sets the cell count and the outline; columns are
       rearranged if needed, never the utilization.
     - first synthesis and the floorplan check; the sign-off command's
       ``placement`` and ``macros`` checks (run ``pass1``: pass)

2. Later findings
=================

The cases below were found after the first review, by working further cases
through the plan. Each holds for the plan as it stood, and the specification
now carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - With the correct phase after capture, correlate and track, the grid pass
       ends about 4,200 cycles more than 262,144 / ``LANES`` after
       ``slot_start``, past the 2,000-cycle allowance.
     - high
     - Correct and the grid pass run first, beside capture, correlate and
       track, so a tracked gain takes effect in the next slot.
     - ``workload`` figure ``grid_pass_cycles``
   * - R15
     - A weight load opened after ``slot_start`` but before the correct phase
       lets the corrector read a half-loaded set.
     - high
     - The correct phase starts at ``slot_start``, and a weight word accepted
       after it waits in the port until the phase ends.
     - ``weight_load``
   * - R16
     - DPD data left in the weight SRAMs is used as beam weights in the next
       slot.
     - high
     - A DPD write to a weight word opens a weight load, so the correct phase
       is skipped until the set is committed again.
     - ``weight_load``
   * - R17
     - A stalled result port stops the pass, later ``slot_start`` pulses are
       ignored, and ``over_limit`` stays low while the power rises.
     - high
     - An ignored ``slot_start`` raises ``over_limit``, which falls only after
       a pass with no ignored slot and no average over the threshold.
     - ``backpressure``
   * - R18
     - A half-range weight times a permitted gain of 1.3 - j1.3 saturates the
       16-bit excitation, so power is under-reported by 2.3 dB.
     - high
     - Excitations are held at half scale (13 fraction bits dropped), and P(d)
       and the threshold carry the factor of 1/4.
     - ``gain_track``
   * - R19
     - At small steps the gain update rounds to zero and the gain stops far
       from C / R.
     - high
     - A dither uniform in one LSB, from a specified xorshift generator, is
       added before truncation.
     - ``gain_track``; model self-test of the mean convergence
   * - R20
     - Lengthening the averaging window clears ``over_limit`` for seconds
       while the power is above the limit.
     - high
     - S is held as the average with 16 fraction bits, so neither S nor the
       threshold scales with m.
     - ``window``

3. Clock distribution
=====================

The clock distribution of the specification's clocking section was reviewed
after its first build (run pass2, tree stage), by a reviewer with no part in
it, with the cases below: the nearest and the farthest channel, the SRAM pins
of each shape, a gated against a free group, ``ring_clk`` against ``clk`` in
shift mode, both corners, and changes of the floorplan. Each fault is listed
with the figure that showed it. Run pass2 was routed with the scripts as
first built. The script fixes ran first at the tree stage of run pass3, and
then through routing to sign-off in run pass4 (``make signoff`` from a clean
checkout), whose routed figures are given where they bear on a finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - The latest clock pin reads 376.1 ps at SS on global-route parasitics
       of run pass2, above 350 ps. Global-route parasitics read 3.6% above the
       placement estimates, not below them. The slowest branch (evaluator
       lane 1 gate, 1,557 flops, with 21 flops across a column) sets the
       target of the branch balance, and a repeater that the tree builder
       added on the trunk costs 55 ps before the centre channel.
     - high
     - Gates move to the centre of their largest group, and each channel with
       16 or more of a gate's flops gets a copy (R26). Open: a faster
       slowest branch, the centre channel fed straight from the root.
     - run pass2 after routing (section 4 of its record); run pass3 tree
       stage; run pass4 routed, latest pin 316.9 ps at SS
   * - R22
     - In shift mode the ring chain, matched at SS, leaves ``ring_clk`` 12 to
       16 ps early at FF, and hold from ``ring_clk`` to ``clk`` fails by up
       to 8.1 ps (48 paths) on global-route parasitics. Function mode has no
       hold check between the clocks, so the flow never repairs these paths.
     - high
     - The ring chain is matched at FF, where hold binds. The ECO stage's
       first session repairs hold in shift mode on extracted wires.
     - run pass3 tree stage (FLW-976); run pass2 ECO shift session; run
       pass4 routed, ``ring_clk`` 4.9 ps before ``clk`` at FF, shift hold
       +3.5 ps in sign-off
   * - R23
     - ``scan_in[3]`` is timed against ``clk`` but its chain opens on a
       ``ring_clk`` flop, so its shift-mode hold (-10.8 ps at FF before repair)
       is counted from the wrong clock and never repaired by the flow.
     - medium
     - The ECO's shift session repairs it. From release 1.1 the shift
       constraints time ``scan_in[3]`` against ``ring_clk``, the clock of its
       chain's first flop. The 1.0 constraints stay as they were.
     - run pass2 and run pass4 ECO shift sessions; run ``eco1`` (``sdc`` and
       shift-mode slack of the 1.1 configuration)
   * - R24
     - The SRAM lead loop changed 7 stages on every pass and never settled,
       because a BUFx2 stage (16 to 19 ps at SS) is wider than its 4 ps band.
       Leads ended at 12.0 to 30.4 ps at SS and 2.2 to 20.9 ps at FF.
     - medium
     - The band is six tenths of the measured stage delay.
     - run pass3 tree stage (FLW-973, FLW-974); run pass4 tree stage,
       settled in four passes, routed leads 6.5 to 29.2 ps at SS
   * - R25
     - The weight SRAMs' buffers stand in the centre channel but were fed from
       the capture channel's driver across a column, the nearest by distance,
       and had the smallest FF leads (4.4 and 2.2 ps).
     - medium
     - Each SRAM buffer is fed from the driver of the channel that holds it.
     - run pass3 tree stage; run pass4 routed, weight SRAM leads 19.1 and
       15.9 ps at FF
   * - R26
     - A gate with only one channel of 24 or more flops was neither copied nor
       moved; the lane 1 gate's 21 flops across a column hold the latest pin.
     - medium
     - Every gate moves to the centre of its largest group; the copy
       threshold is 16 flops.
     - run pass3 tree stage; run pass4 routed
   * - R27
     - The branch balance never settled within its 5 ps band (final branch
       means 18.2 ps apart at SS), for the same reason as R24, and is done at
       SS only.
     - medium
     - The band is six tenths of the measured stage delay. Open: balance at
       both corners.
     - run pass3 tree stage (FLW-979); run pass4 routed window 51.3 ps at
       SS and 40.4 ps at FF
   * - R28
     - Branches moved unevenly from placement estimates to global-route
       parasitics (+3.0 to +21.6 ps at SS), so the balance lost about 19 ps.
     - medium
     - Open: balance again on global-route parasitics.
     - open
   * - R29
     - The stages of one chain start on one spot, and the ring mean moved by
       14 ps at the final legalization without a check.
     - low
     - The final report measures the tree after legalization. Open: place
       stages apart.
     - run pass3 and run pass4 tree stages (FLW-977, FLW-978)
   * - R30
     - The reported flop window missed flops that the tree builder hung above
       its leaves (39.1 ps reported, 46.0 ps true).
     - low
     - The final report counts every register of ``clk``.
     - run pass3 and run pass4 tree stages
   * - R31
     - A gap of any width between columns became a channel, and a channel
       without loads stopped the script; two message numbers were shared.
     - low
     - Columns less than 5 um apart count as one, an empty channel carries
       only the spine, and every message has its own number.
     - read of ``clock_channels.tcl`` and ``cts_pre.tcl``; not run on such a
       floorplan
   * - R32
     - The specification said the spine is routed on M5 and M6, which nothing
       enforces, and that all clock cells are LVT or SLVT, while the tree
       builder's dummy loads include RVT inverters.
     - low
     - The specification says what is built: the spine is estimated on M5,
       and the dummy loads are named.
     - specification, clocking section

4. Release 1.1
==============

The over-limit status change of release 1.1 was reviewed as an ECO on the
released layout, with the same method. The register function held in the
cases worked through it: a stalled result port, ignored and skipped slots, a
core reset in the middle of a pass, a clearing write meeting a set, a count of
256 and a read through the ring crossing. The table below gives the faults
that were found in the plan of the ECO and while it was carried out.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The released database is filled, so the new and spare cells have no
       free sites, and the released ECO rounds resize, swap and remove cells
       that the frozen placement must keep.
     - high
     - Fill gives way and is placed again, listed under ``except`` in the
       frozen table. Every 1.0 cell is locked in legalization and marked
       do-not-touch for repair, which then only inserts buffers and sizes
       new cells. Each session stops if a 1.0 cell changed.
     - ``frozen`` of the 1.1 configuration; the sessions' own check
       (FLW-974)
   * - E2
     - About 20 new flops on one chain and 62 spare flops on none leave the
       chains unequal and scan flops off every chain.
     - high
     - New and spare flops go into the nearest link of the ``clk`` part of
       the chains, balanced to within one flop, and the chain file is
       written again.
     - scan-shift simulation and floorplan check on the 1.1 database
   * - E3
     - The 1.1 configuration needs limits of its own name, record rows and
       hand-off views, or ``lock``, ``record`` and ``rebuilt`` cannot judge
       it.
     - medium
     - Locked limits of the ECO configuration, its own rows in the record
       and its own LEF and Liberty under ``handoff/1.1``.
     - ``lock``, ``record`` and ``rebuilt`` of the 1.1 release run
   * - E4
     - Spare cells marked do-not-touch before the supply connection are
       passed over by it (ODB-0383), so their supply pins float.
     - medium
     - The spares are connected to the supplies first, then marked.
     - ``grid`` and ``lvs`` of the 1.1 configuration
   * - E5
     - Repair on global-route estimates reads the released nets far from
       their extracted figures (hold -50.3 ps at the accumulation SRAM
       inputs, which pass at sign-off), and stops on one released net's
       global route (RSZ-0074).
     - medium
     - Repair runs only on extracted wires, after the first routing of the
       changed nets.
     - trial on the database of run ``pass5``
   * - E6
     - The kit's library has no two-input multiplexer cell for the spare
       clusters.
     - low
     - Each cluster holds two AO22x1 in its place, which form a multiplexer
       with one of the cluster's inverters.
     - spare cell list in the ECO record
   * - E7
     - Spare flops in the north-east windows hang at the end of long leaf
       wires, far from any free-running leaf buffer. They give the latest
       clock pin (329.2 ps at SS), a clock-pin slew of 57.4 ps at TT against
       the limit of 60 ps, and widen the window at SS from 51.3 to 63.5 ps.
     - medium
     - Open: a clock buffer for each spare cluster, or spare flops only in
       windows with a free-running leaf nearby.
     - run ``eco1``: ``clocks`` and the clock-arrival table pass
   * - E8
     - A write to ``OVER_SEEN`` that never clears it passed every bench run
       (mutant 28 of the 1.1 draw).
     - medium
     - A bench check that clears the bit while ``over_limit`` stays low and
       reads zero.
     - run ``bench11``
   * - E9
     - The bench held ``scan_en`` high between passes to show that the new
       registers keep their values. On the netlist that shifts every scan
       flop, and gate simulation failed (``dpd_gnt`` rose with ``dpd_req``
       low).
     - medium
     - The bench holds ``scan_mode`` alone. A shift may overwrite both
       registers, as the specification states.
     - run ``eco2``: ``gatesim`` 24 of 24

   * - E10
     - The SDC views of 1.1 (function and shift mode) from two runs with
       byte-equal databases hold the same lines, but OpenSTA's
       ``write_sdc`` put the two SRAM derate lines of ``fakeram7_64x256`` in
       another place, so the files differ where the LEF, Liberty and netlist
       views are byte-equal. The 1.0 views came out byte-equal in runs
       ``pass5`` to ``pass7``.
     - low
     - Open: sort the derate lines when the views are written, in a change
       that may touch the hand-off scripts. Until then an SDC view is
       compared by its sorted lines.
     - run ``pass7`` against run ``eco2`` (``runs/pass7.rst``, section 3)

5. Release 1.2
==============

The force bit of release 1.2 was reviewed as a metal-only ECO on the 1.1
layout, with the same method. The table below gives the faults that were
found in the plan of the ECO and while it was carried out (M5 to M7). The
1.2 sign-off run of the covers is run ``pass8``; run ``pass9`` repeats
it in one uninterrupted ``make signoff`` with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The Makefile applied every patch in ``eco/`` to the 1.1 copy of the
       sources. With a 1.2 patch added, the bench, coverage and mutants of
       ``rpe_eco`` would judge the 1.2 RTL, and its ``equiv`` and ``rtl``
       checks would fail.
     - high
     - The 1.1 copy takes its two patches by name. Release 1.2 has its own
       copy (``build/eco12/src``), its own ordered patch list, those of 1.1
       followed by those of 1.2, and its own design file
       (``eco/design_1_2.json``).
     - ``rpe_eco`` with ``--only lock,design,bench,coverage,mutants`` in CI
       on the 1.1 sources; ``equiv`` and ``rtl`` of ``rpe_eco`` in ``make
       signoff-all``
   * - M2
     - The ECO router moves neighbouring wires and clock trunks whatever
       their wire type or do-not-touch mark (release 1.1 routed 400 nets, and
       ``frozen`` counted 602 routed again). The 1.2 nets meet near
       ``over_limit``, among the long spare-flop leaf wires of finding E7 and
       released hold paths at +4.4 ps at FF, where a moved wire cannot be
       repaired.
     - high
     - In a scratch session read from the DEF, every net that the change does
       not touch is held as special wiring, clock nets first. Only the
       changed nets are routed and then spliced back. The run fails when
       ``nets_rerouted`` exceeds the number of touched nets.
     - ``frozen`` figure ``nets_rerouted`` equal to the touched nets in the
       record, and ``make metal-route-check``; ``clocks``, the clock-arrival
       table and hold at FF of run ``pass8``
   * - M3
     - CI gains a third set of bench, coverage and mutants. Run after the
       other two, the three sets would take CI to about 33 minutes.
     - medium
     - The 1.2 set runs beside the other two, on the cores that global
       placement leaves idle, which keeps CI within about 30 minutes.
     - the CI time of the landing that adds the set, in the README
   * - M4
     - The integration notes stated that a change using a spare flop
       restitches its chain and rewrites the chain file, which a metal-only
       change cannot do.
     - low
     - The 1.2 notes state that the chains and the chain file are unchanged,
       since a spare flop reused in place keeps its scan input, scan enable
       and output.
     - scan-shift simulation of the 1.2 database with the 1.1 chain file, in
       run ``pass8``
   * - M5
     - In the 1.1 netlist the term that sets ``pass_overrun_seen`` from an
       overrun (reset inactive and ``overrun``) also feeds the sequencer's
       ``slot_ignored`` register. A force ORed into the shared inverse
       overrun net would have counted forced cycles as ignored slots.
     - high
     - The force enters only at the two evaluator pins: input C of the
       set-and-hold gate of ``over_limit`` and input B of the set gate of
       ``pass_overrun_seen``, each through its own spare gate.
     - ``equiv``, which failed on ``u_sequencer.slot_ignored`` with the first
       patch and passes with this one (``runs/eco12.rst``, section 2)
   * - M6
     - The detailed router checks no corner spacing between its new wires
       and special wiring, so the held-net route left 12 corner-spacing
       markers on M2 and M3 that the sign-off's ``routing`` and ``drc``
       checks found (run ``metal1``).
     - high
     - The spliced database is checked by the router's own checker with every
       net regular again. Each marker on a touched net becomes an
       obstruction of the next scratch session, and the touched nets are
       routed again until no marker is left (three rounds in run
       ``metal2``).
     - ``routing`` and ``drc`` of ``rpe_metal`` in run ``pass8``
   * - M7
     - A spare pin under a held wire may have no legal access, and rerouting
       a cluster's tie net among held wires may fail. Spare
       ``spare_x3y0_nor_1`` could not be reached, and the tie net of cluster
       ``x4y1`` shorted once its markers were obstructed.
     - medium
     - ``spare_x3y0_nor_2`` takes the address decode, and the force net is
       driven by one spare buffer, so cluster ``x4y1`` stays untouched. The
       scratch session fails on any violation that the router leaves.
     - the scratch route of the 1.2 run, with no violation left, and
       ``metal-route-check``

6. Release 2.0
==============

The plan of the compact derivative (release 2.0) was reviewed against the
requirements and the rest of the plan before its first run. The table below
gives the five findings (C1 to C5), the change that each led to and the test
or run that covers it. C5 was rejected, and its row gives the reason.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At 65% the core is about 179 um tall, so the 168 um macro columns
       leave a strip of about 10 um. The fallback of steering banks in rows
       cannot be placed, since a bank has all of its pins on one 84 um side
       and two rows leave no room for the lane channels.
     - high
     - The columns are the plan. The strip's rows run the full core width
       and take taps at the flow's pitch. The bare floorplan with its taps is
       checked before any placement. The strip is 8.85 um (32 rows), since
       the stacked SRAMs stand two rows apart.
     - ``check_placement`` and ``signoff run --early`` on the bare floorplan
       in CI (``make compact-bare``), first in run ``compact1``;
       ``placement`` of ``rpe_compact`` in the release run
   * - C2
     - With the 1.0 margins the die is about 53,745 um2, 0.1% under the
       limit, and rounding the core up reaches the limit.
     - medium
     - The margins are eight rows (2.16 um) on every side, the core snaps
       down to whole sites and rows, and the outline script stops when the
       cell area is above the ceiling that the limit gives (11,484 um2).
       The die is 53,015.3 um2.
     - ``die_area_um2`` of ``rpe_compact``; the floorplan check, which
       failed on the 1.0 outline, and the outline script, which stopped at a
       52,000 um2 limit (``runs/compact_floorplan.rst``, section 1)
   * - C3
     - Average density hides a full capture channel, and the cell power
       density rises by about 44%, so the worst IR drop may move into the
       logic.
     - medium
     - Each channel is sized from the per-unit area (capture channel 34 um),
       the floorplan check holds each region's fill under 70%, and the drop
       of each region was read before placement closure. The M5 and M9
       straps are centred on the core.
     - ``region_fill`` of the floorplan check (29 to 56% in run
       ``compact3``); the first grid runs (``runs/compact_floorplan.rst``,
       section 3) and ``ir`` of ``rpe_compact`` on run ``pass10``'s routed
       database and run ``pass12``'s final one (1.59% both, at the gain
       SRAM)
   * - C4
     - With the 1.x chain moved out of ``make signoff``, no ECO script would
       run after a clean checkout, and a 2.0 change to a shared procedure
       would move a 1.x database unseen.
     - medium
     - ``make signoff`` keeps the 1.x chain and ``rpe_metal``, and ``make
       signoff-compact`` builds 2.0. The derivative has its own copy of every
       procedure that it changes and edits no input of the 1.x builds.
     - ``make release-inputs`` in CI against ``tests/release/inputs.txt``,
       seen to fail on a changed input; ``make release-check`` in ``make
       signoff``
   * - C5
     - A bare ``*`` in the locked pending list reads as a row that covers no
       item, or as one that makes every failure pending.
     - rejected
     - No change. The locked list only bounds the rows that the project's
       own list may hold and makes nothing pending by itself. The project's
       list (``signoff/pending``) holds no row for 2.0, and none for
       ``rpe``, ``rpe_eco`` or ``rpe_metal``.
     - the ``lock`` check of ``rpe_compact`` with the lock in place

7. Release 3.0
==============

The plan of the 1.1 GHz speed grade (release 3.0) was reviewed against the
requirements, the rest of the plan, the 1.2 RTL and the locked testbench
before its first run. The table below gives the five findings (S1 to S5),
the change that each led to and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``res_ready`` forms the load enable of the 68 result output flops and
       enters the ``over_limit`` clear. The class was the worst of the first
       1.0 sign-off (-44.8 ps) and loses 91 ps more at 909 ps. Registering
       the enable alone makes the flag fall one edge late.
     - high
     - Two beat entries stand ahead of the port, which shows the entry at a
       2-bit read pointer. ``res_ready`` loads only that pointer and the
       ``over_limit`` clear, and the beat stage writes from registered state.
     - the locked bench on the 3.0 RTL (16 of 16); the result-port unit test
       ``fast/tests/unit/run.sh``, which compares the 1.2 and 3.0 evaluators
       and catches five damaged copies; the ``res_ready`` class in the
       placed table of run ``fast1`` (+51.4 ps, against +3.2 ps for 1.2)
   * - S2
     - The locked bench checks every port latency and protocol rule cycle by
       cycle, so a latency sent to the pending list would leave 3.0 unsigned.
     - high
     - In a slot that runs its correct phase, the third corrector stage
       starts the grid pass one cycle later, so every result beat, and every
       port cycle that follows the end of the correct or correlate phase,
       comes one cycle later, within the bound of the grid pass. A skipped
       slot keeps the 1.2 cycles. The DPD read latency, the grant
       fall, ``over_limit`` after an ignored ``slot_start`` or a
       ``FORCE_OVER`` write, and edge 272 are those of 1.2. Port paths are
       closed by placement and sizing.
     - ``bench`` and ``gatesim`` of ``rpe_fast``; the port classes of runs
       ``cost1`` and ``fast1``, none under +40 ps after the placement repair
   * - S3
     - The 1.0 floorplan check holds utilization at 52 +- 1%, which the
       expected growth of 5 to 10% would fail.
     - medium
     - The release's own outline and floorplan check hold die and core equal
       to 1.0's, report utilization with its reason and stop above 55%
       (13,064 um2 of cells).
     - ``fast/tests/outline_ceiling.sh``, seen to fail both checks on a
       netlist padded to 13,100 um2; ``die_area_um2`` of ``rpe_fast``
   * - S4
     - CI takes 1,484 to 1,919 s with the 2.0 placement, and has no time to
       place 3.0 beside it.
     - medium
     - ``make ci-3`` places 3.0 in place of 2.0 and runs its bench set; the
       1.1, 1.2 and 2.0 inputs join the digest list, and their sets move to
       their sign-off targets.
     - ``make release-inputs`` in CI, seen to fail on a changed 2.0 input;
       the CI time of the landing that adds 3.0, in the README
   * - S5
     - A ``fam`` already registers its carry-save pair before the adder, so
       a cut there leaves the failing stage as long as before.
     - low
     - A ``fam`` with three stages registers its digit selects and
       multiplicand after the recoder, in the correlator's products and
       squares, the corrector's product, the lanes' products and the power
       unit's squares.
     - the ``fam`` and ``cmul`` stage tests in ``fast/tests/unit/``; the
       cost table before (run ``cost1``, worst -27.0 ps placed) and after
       (run ``fast1``, +20.9 ps placed before repair)
