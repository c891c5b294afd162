..
   ---------------------------------------------------------------------------
   bench_mutants.rst    Bench and mutant runs on the RTL
   ---------------------------------------------------------------------------

=====================================
Run ``bench``: bench and mutants
=====================================

``signoff run signoff/rpe.toml --only lock,design,bench`` passed on the RTL of
commit ``27f35cf``::

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
         note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_grid_pass_cycles=1.3215e+05 bench_lanes=2

The first mutant run (``--only mutants``, eleven minutes on six threads) caught
24 of the 30 mutants of the draw over all modules, against a bar of 26, and
passed the draw in control logic::

   FAIL  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

The survivors, and the tests that followed, are given in the table below.

==========================================  ==================================================  ==========
Survivor                                    Test added                                          Result
==========================================  ==================================================  ==========
ring node status of an unanswered request   ``ring`` stops ``clk`` and expects status 3, then   caught
                                            status 1 while the crossing stays open
corrector saturation bound                  ``gain_track`` drives excitations of exactly        caught
                                            -32767 and -32769 in both parts
correlator final adders (two)               none yet                                            survives
tracker leading one, bit 39                 none yet                                            survives
ring reset synchronizer, stage 1            none yet                                            survives
==========================================  ==================================================  ==========

The second run, with the ``ring`` test, caught 25 of 30. A first form of the
saturation test drove -32769 and -32770, but the mutated bound lies at -32766,
so only an excitation of -32767 tells it apart, and the mutant survived. The
case now drives -32767 in the real and in the imaginary part. The model's
self-test checks that the case reaches both corners, and it fails when the
weight is moved by one.

The fourth run (``--only lock,design,bench,mutants``, eight threads) then passed
the bench again and caught 26 of 30 in the draw over all modules, which meets
the bar. Its only failure was the pending row for mutants, under which nothing
failed any more, so the row was removed. Two survivors of the control draw
remain, within its bar: a lane clock gate's enable stuck at 1, which changes
power only, and one bit of the table port's drain counter. The runs took 42 s
in all while two placement runs shared the machine, against 38.8 s alone.

==============================================
Run ``survivors``: better tests and bench time
==============================================

1. Starting point
=================

``signoff run signoff/rpe.toml --only lock,design,bench,coverage,mutants -j 4``
was repeated on the committed bench before any change. It passed, and its
mutant draws left the six survivors of the table in section 2::

   PASS  bench        16 of 16 items passed, 627 s
         note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 661 s
   PASS  mutants      2 of 2 items passed, 1077 s

The exact change of each survivor was read from ``mutants/mutants.csv`` of that
run, and each new test was tried against it with the run's own mutant build
(``+signoff_mutant=N``) before the final run.

2. Survivors
============

The table below gives each survivor, the test that now answers it and its
verdict in the final run of section 4. The final run drew the same thirty and
twenty mutants, and caught mutants 2, 12 and 22 in ``skip``, 17 in ``ring`` and
99 in ``first_slot``.

======  ==================================================  ================================================  ========
Mutant  Change                                              Test                                              Final
======  ==================================================  ================================================  ========
2       correlator lane 1, real-part adder: carry term of   ``skip`` and ``weight_load``: slot 0 of case      caught
        prefix level 4, bit 11, stuck at 0                  ``skip`` with small, carry-driving samples
12      tracker ``re_lead``: bit 39 forced into the         the same slot, whose power lies below 2^35        caught
        leading-one search
17      ring reset synchronizer, stage 1 stuck at 1         ``ring``: a word stream through a ring reset      caught
22      correlator lane 0, real-part adder: propagate bit   the same slot as mutant 2                         caught
        4 of prefix level 3 stuck at 1
92      evaluator lane 1 clock gate: enable stuck at 1      none; changes no port or register (section 3)     survives
99      table port ``drain_count[1]`` stuck at 0            ``first_slot``: three weight words held at the    caught
                                                            slot strobe
======  ==================================================  ================================================  ========

The two adder mutants each flip one bit of a correlation product (bit 12 in
lane 1, bit 5 in lane 0) whenever a carry reaches that prefix cell. With the
references of 12,000 used so far the slot power is just below 2^37, and the
tracker drops the 21 lowest bits of the correlation when it normalizes by the
power. Flips of both signs then cancel and vanish below the kept bits. Slot 0
of case ``skip`` now takes references of at most 32 in each part, so the power
is below 2^21 and bit 5 survives normalization. Each sample is kept only when its
real-part adder carries out of bits 3:0 into a killing bit 4 (path 0), or out
of bits 7:0 through propagating bits 8 to 11 (path 1), with the sum bit above
clear, so every product moves the same way. The model's self-test checks both
patterns in the committed samples and fails on the earlier ones, of which only
64 and 14 of 1,024 products met them. The changed gains of chains 12 and 33
reach the excitations of slot 2, and with the run's mutant build ``skip``
failed at its first record under each of mutants 2, 12 and 22::

   BENCH FAIL 278070.500 ns core edge 277992: slot 2 direction 0 beat 0: res_data expected 000100048d100079 (mask ffffffffffffffff), seen 00010004d4785ed7

Mutant 12 makes every leading-one search of the real correlation report a
position of at least 38, which saturates the scaled correlation whenever the
power's leading one lies below bit 35. The slot above meets that on both
paths.

Mutant 17 releases the ring reset one ring edge early, so a word sampled at the
last ring edge with ``ring_rst_n`` low leaves the node ten cycles later. A
ring reset loses the words in the node (specification, section 6.2), and ring
edge 0 is the first with ``ring_rst_n`` high (interface specification,
section 1). The bench had sent no word near a reset release, because its
transmitter waits six cycles after a ring reset. ``ring`` now ends with a
stream of pass-through words (kind 3, node 0x3E) from the first ring edge of a
reset until 16 cycles after its release, each checked at the output. Under the
mutant the run fails with::

   BENCH FAIL 12762.730 ns core edge 3769: ring_out_valid high with no word sampled 10 ring cycles earlier (ring_out_data fe09)

Mutant 99 loses the words that the table port must apply between a slot
strobe and the start of the corrector when two or three of them are waiting,
which no run had made visible. The last slot of ``first_slot`` now loads its
weight set with the final three words and the commit taken while the DPD grant
is held. ``dpd_req`` then falls
and the strobe is sampled at the edge at which the grant falls, so one word
leaves before the slot starts and two must be drained. Under the mutant the
corrector reads the two held words as zero and the first record differs::

   BENCH FAIL 144789.500 ns core edge 144711: slot 1 direction 0 beat 0: res_data expected 0001000487b349d8 (mask ffffffffffffffff), seen 000100046eeedcfb

3. Clock-gate enable
====================

Mutant 92 holds the clock gate of evaluator lane 1 open. The lane's enable is
high from the edge after a pass is accepted until the pass ends, so the mutant
adds edges only between passes. Every register of the lane then either takes
a value that the next pass overwrites before it is read (row, steering phasor,
selects, accumulators, which the first element of each direction adds to
zero) or shifts in the zeros that ``issue_first``, ``issue_last`` and
``issue_row_load`` carry while no pass runs, which equals the state it kept.
The shadows load only on ``shadow_load``. No port and no ring register shows
the extra edges, which change power only, and the proof stayed undecided
within its time limit. The survivor is within the control draw's bar and is
left as it is.

The unit test ``lane_clock`` (``tests/unit/tb_lane_clock.sv``) now catches
the mutant. It runs the evaluator alone through reset, two passes back to back
with a stalled result port in the second, and idle cycles before and after,
and counts the rising edges of each lane's gated clock. The lane's enable is
high from the edge after a pass is accepted until the pass ends (specification,
section 4.4), so the gated clock must rise at every edge from the second after
the accept to the one that ends the cycle of ``pass_done``, and at every edge
of reset, and at no other edge. ``make unit`` runs it as
``bash tests/unit/lane_clock.sh --self-test``, which also builds a copy of the
RTL with lane 1's clock enable tied high (``tests/unit/lane1_gate_open.patch``)
and passes only when the RTL passes and that copy fails. Its output at commit
``78dc010`` was::

   lane 0: 14 gated edges in reset, 263162 in 2 passes, 0 in 597 idle cycles, 0 missing
   lane 1: 14 gated edges in reset, 263162 in 2 passes, 0 in 597 idle cycles, 0 missing
   UNIT PASS lane clock
   LANE CLOCK SELF-TEST rtl passes
   UNIT FAIL edge 19: lane 1 gated clock rose with no pass running
   ...
   lane 1: 14 gated edges in reset, 263162 in 2 passes, 597 in 597 idle cycles, 0 missing
   LANE CLOCK SELF-TEST lane1_gate_open is caught
   LANE CLOCK SELF-TEST PASS

The sign-off command still counts mutant 92 as a survivor, because its draw
runs only the top-level bench, which cannot look inside the design. The mutant
run was not repeated, since neither the RTL nor the bench changed.

4. Bench time
=============

The DPD engine and the ready pattern drove their inputs a tenth of a period
after every falling edge, so that script steps at that edge came first. That
gave every core cycle a third simulation time step, and Verilator spent about
a quarter of each run on it. Both now drive from the clock process just before
the rising edge, after every step of the falling edge and in the same order
of random draws. The ten unchanged runs print the same notes, times and
counts as before. A small Verilator model with buffer chains on the data and
clock paths and a latch-based clock gate showed that a flop takes an input
written in the same time step just ahead of the clock edge. Every run and
check is kept, and the build and simulator options are signoff's own.

The table below gives the CPU time of each run, the least of three or four
repeats of the committed bench and of the new one on the RTL, taken while the
machine was lightly loaded.

=========================  ===========  =========
Run                        Before (s)   After (s)
=========================  ===========  =========
``workload``               2.39         1.82
``first_slot``             1.81         1.06
``average``                4.51         3.55
``gain_track``             4.84         3.88
``window``                 3.64         2.65
``capture``                2.70         1.95
``skip``                   2.41         1.90
``weight_load``            3.97         2.69
``backpressure,seed=3``    1.23         0.97
``core_reset,seed=5``      0.41         0.29
``ring,seed=7``            0.08         0.07
``resets,seed=11``         0.50         0.45
total                      28.49        21.28
=========================  ===========  =========

The final run, ``signoff run signoff/rpe.toml --only
lock,design,bench,coverage,mutants -j 4`` on the changed bench and cases,
passed every check it ran::

   PASS  bench        16 of 16 items passed, 630 s
   PASS  coverage     3 of 3 items passed, 665 s
   PASS  mutants      2 of 2 items passed, 959 s
         note: survivor 92 (control): rtl/rpe_clock_gate.sv:16: u_evaluator.g_lane[0].u_lane.u_clock_gate.enable stuck at 1 in 'enable | ~reset_n', in the logic of u_evaluator.g_lane[1].u_lane.u_clock_gate.gate_enable

The table below compares its figures with those of the starting run. The run
times are signoff's own, taken under the machine's load of the moment.

==========================  ===================  ===================
Figure                      Starting run         Final run
==========================  ===================  ===================
bench runs                  16 of 16             16 of 16
run time of all runs        40.2 s               23.8 s
line coverage               98.87 % (1046/1058)  99.06 % (1048/1058)
branch coverage             97.38 % (446/458)    97.82 % (448/458)
mutants, all modules        26 of 30, 86.7 %     30 of 30, 100 %
mutants, control logic      18 of 20, 90 %       19 of 20, 95 %
==========================  ===================  ===================

5. Not run
==========

Gate-level simulation (``gatesim``) was not run, so the inputs that now share
the rising edge's time step are untested on the synthesis and final netlists.
The rest of the sign-off was not run either.
