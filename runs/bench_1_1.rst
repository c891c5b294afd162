..
   ---------------------------------------------------------------------------
   bench_1_1.rst    Bench of release 1.1 and its verification figures
   ---------------------------------------------------------------------------

================================================
Run ``bench11``: bench of the over-limit status
================================================

1. Bench
========

Release 1.1 adds the registers ``OVER_COUNT`` and ``OVER_SEEN`` (specification,
section 4.6, and interface specification, sections 9.1, 9.2 and 10). The bench
change is held in ``eco/rpe_1_1_bench.patch``, which ``make eco-source``
applies to a copy of ``tb/`` in ``build/eco11/src/``. The 1.0 bench in ``tb/``
is unchanged. The new checks are folded into the twelve runs of release 1.0,
and ``eco/design.json`` keeps the same twelve entries.

The bench keeps its own image of both registers and never looks inside the
design. The count of each pass is the number of first beats with flag bit 0
that the result port transferred, and it must equal the count of the case's
records wherever the case fixes bit 0. Each count is valid for core accesses
from edge n + 2 on, where edge n transfers the last beat. ``OVER_SEEN`` is
derived from ``over_limit`` as sampled at each core edge, from the last
clearing write and from core resets.

The core edge of a ring access cannot be seen at the ports. The bench takes it
to lie after the edge that samples the request's fourth word and no later than
the edge before the response header is checked, and it accepts every value
that the register holds within that window. A read that has returned a pass's
count must never be followed by a read of an earlier count.

Near the end of each pass the bench holds ``res_ready`` low with the last beat
presented and reads ``OVER_COUNT``, which must still give the previous count.
It then sends a read whose fourth word is sampled a chosen number of core
cycles from the copy edge n + 1, releases the last beat and reads both
registers again. Across the passes of a run, every read that returned the
previous count must lie before every read that returned the new one. Where
``over_limit`` is about to fall, a clearing write is sent to ``OVER_SEEN``
while the last beat is held, and the bit must stay set.

Every gap between slots reads both registers, clears ``OVER_SEEN`` with a
write of a random value and reads it again. These reads accept either value
wherever ``over_limit`` may have been high near the access. The register
accesses of the bench now run in four server processes. Verilator copies a
task that waits into each caller, and the main process of the 1.0 bench had
grown to 303,000 lines of C++. With the servers it is 239,000 lines, although
the bench is larger. A request still sends its words in the same time step as
a direct call, so the 1.0 runs keep their ring traffic.

The gap after the last pass of ``average``, which has no flagged record and
lowers ``over_limit``, also checks the clear with no such allowance.
``over_limit`` must be low at the port throughout, ``OVER_SEEN`` must read
exactly 1, and after a write of a random value it must read exactly 0. No
``slot_start`` is sent in that gap, so nothing can set the bit again. The
check runs in the server of the two new registers, to keep it out of the main
process.

2. Cases and runs
=================

The table below gives each case of the specification and the runs that check
it.

===================================================  ===================================  ====================================================
Case                                                 Runs                                 Check
===================================================  ===================================  ====================================================
reset values                                         ``ring``, every run after a reset    both read 0, other bits 0
``OVER_COUNT`` of 0                                  every run's first pass, ``average``  0 after passes with no flagged record
                                                     slot 3
``OVER_COUNT`` of 1                                  ``gain_track`` slot 1                1
``OVER_COUNT`` of 256                                ``resets``, case ``over_count``      256, before and after the resets
write to ``OVER_COUNT``                              ``ring``, ``resets``                 ignored (0x1FF and 0 written)
read at the end of a pass                            every run with a complete pass       17 reads with the two counts apart, fourth word
                                                                                          30 to 10 cycles before the copy edge
clearing write meeting ``over_limit`` high           every gap after a flagged pass;      the bit stays set
                                                     ``average`` before the flag falls
clear with ``over_limit`` low                        every gap; ``average`` after slot 3  0, after the bit had stayed set through the fall
clear with ``over_limit`` low and steady             ``average`` after slot 3             exactly 1 before the write and exactly 0 after it
ignored ``slot_start``                               ``backpressure``                     ``OVER_SEEN`` 0 before and 1 after three ignored
                                                                                          strobes of a pass with no flagged record;
                                                                                          a strobe ignored among flagged records leaves the
                                                                                          count whole
core reset in a pass                                 ``resets``, ``core_reset``           both 0 after a reset that cuts a pass of 256 flagged
                                                                                          records, 0 again at record 100 of the next pass,
                                                                                          256 after it
ring reset alone                                     ``average``, ``resets``              both unchanged; in ``average`` before every read
                                                                                          of a gap, with the count at 20 and 56 and the bit
                                                                                          set while ``over_limit`` is low
back-pressure                                        ``backpressure``, ``window``,        stalls of 200 to 3,000 cycles and a 2,500-cycle
                                                     every probe                          hold; the previous count during the hold
skipped slot                                         ``skip`` slot 1 (DPD grant),         40 flagged records counted
                                                     ``weight_load`` slot 1 (open load)
``scan_mode`` and ``scan_en`` high                   ``resets``                           400 cycles between passes, once at 256 and 1 and
                                                                                          once at 0 and 0; read during and after the hold
===================================================  ===================================  ====================================================

The table below gives the reads at the end of a pass whose two counts differ,
from the final run of section 3. The offset counts core cycles from the copy
edge to the edge that samples the read's fourth word.

=======================  ========  ============================================
Offset (cycles)          Reads     Count returned
=======================  ========  ============================================
-30, -27, -26            3         previous
-25, -24                 4         previous
-23                      3         new
-22, -21, -20, -19, -10  7         new
=======================  ========  ============================================

The count therefore changes for a read whose fourth word is sampled 23 cycles
before the copy edge or later. Every read returned the count of one whole pass.

3. Results
==========

The figures come from ``make eco-verify NUM_CORES=4`` on commit ``ae197c9``,
which runs ``signoff run signoff/rpe_eco.toml --only
lock,design,bench,coverage,mutants -j 4`` on a fresh copy of the patched
sources::

   PASS  bench        16 of 16 items passed, 274 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  mutants      2 of 2 items passed, 484 s
         note: survivor 92 (control): rpe_clock_gate.sv:16: u_evaluator.g_lane[0].u_lane.u_clock_gate.enable stuck at 1 in 'enable | ~reset_n'

The table below compares three runs of the same command: the 1.0 bench on the
1.1 design at commit ``7a6a405``, the first 1.1 bench at commit ``eceba7c``
(three cores) and the bench with the clear check at commit ``ae197c9``. The
coverage figures and run times of the first run were not kept.

==============================  =====================  =====================  =====================
Figure                          1.0 bench              1.1 bench              clear check
==============================  =====================  =====================  =====================
bench runs                      16 of 16               16 of 16               16 of 16
simulation time of all runs     not kept               23.8 s                 17.8 s
line coverage                   passed, not kept       99.07 % (1066/1076)    99.07 % (1066/1076)
branch coverage                 passed, not kept       98.08 % (460/469)      98.08 % (460/469)
mutants, all modules            29 of 30               30 of 30               30 of 30
mutants, control logic          19 of 20               19 of 20               19 of 20
mutant 28                       survived               caught                 caught (``average``)
==============================  =====================  =====================  =====================

The lines and branches not reached are those of release 1.0 in
``rpe_regs.sv`` and ``rpe_tracker.sv``, and none lies in the new registers.
Run times are wall-clock times of the simulator and vary with the load of the
machine, so the drop from 23.8 s to 17.8 s is not a property of the bench.

Release 1.0 keeps its own checks. On commit ``2e36453``, ``make check-cases
model-test unit`` found the committed cases equal to the model's (the 1.0
folders unchanged, ``over_count`` added), passed 44 model tests and 335,446
unit checks, and elaborated the lane counts as expected. ``make verify
NUM_CORES=3``, the unchanged 1.0 bench on the 1.0 RTL, passed bench (16 of 16,
16.9 s of simulation), coverage (99.05 % of lines, 97.82 % of branches) and
mutants (30 of 30, and 19 of 20 in control logic, mutant 92 again). These
were not run again for the clear check, which touches only the bench patch.

The table below gives the simulation time of each run in the final run.

=========================  ==========
Run                        Time (s)
=========================  ==========
``workload``               1.62
``first_slot``             0.80
``average``                2.59
``gain_track``             2.75
``window``                 2.03
``capture``                1.53
``skip``                   1.55
``weight_load``            2.09
``backpressure,seed=3``    1.35
``core_reset,seed=5``      0.27
``ring,seed=7``            0.06
``resets,seed=11``         1.69
total                      18.33
=========================  ==========

4. Survivors
============

The 1.0 bench on the 1.1 design left mutant 28 alive: the write strobe of the
``OVER_SEEN`` clear stuck at 0 (``rpe_regs.sv``, line 87). Mutant 92, the
clock-gate enable of evaluator lane 1 stuck at 1, survives in every run. It
adds clock edges to the lane only between passes, changes no port or register,
and was answered in the record of run ``survivors`` (section 3). No mutant of
the draw that lands in the new registers survives.

Mutant 28 was later reported again by the full sign-off of release 1.1
(``make eco-full-signoff``), although the 1.1 bench catches it. That target
does not run ``make eco-source`` and builds whatever copy ``build/eco11/src/``
holds. Its copy held the patched RTL beside an unpatched ``tb/``, identical to
the committed 1.0 bench and without ``rpe_tb_over.svh``, so the mutant was
judged by the 1.0 bench, which never reads ``OVER_SEEN``. Its run of
``average`` shows this, with ``$finish`` at 543 us after one ring reset, where
the 1.1 bench ends at 550 us after five.

The 1.1 bench already caught the mutant in the gap after slot 3 of
``average``, but only through the general read check, which excuses any read
near a possible rise of ``over_limit``. The clear check of section 1 states
the case of the specification directly. It reads 1, clears and reads 0 with
``over_limit`` known low, and fails by itself if the clear does not take.

5. Check against a damaged design
=================================

In the mutant build of the run of section 3, mutant 28 failed ``average`` at
the first read after the clear check's write. The first line comes from the
general read check and the second from the clear check, both on the same
read::

   BENCH FAIL 547627.730 ns core edge 547549: OVER_SEEN read 00000001, expected 0 (cleared between edges 547384 and 547453, read between 547524 and 547593)
   BENCH FAIL 547627.730 ns core edge 547549: OVER_SEEN read 00000001 after a clear with over_limit low, 0 expected

The same change was also written into a scratch copy of the patched RTL
outside the repository (line 87 of ``rpe_regs.sv``, the strobe replaced by 0).
Built with the first 1.1 bench, ``average`` failed with the first line above
alone, and built with the new bench, with both. The twelve runs of the new
bench on the unchanged scratch copy all passed.

6. Limits
=========

The bench parts are included by name alone. The sign-off build also searches
the project root, and a part named with its folder (``tb/...``), as in release
1.0, would be taken from the committed 1.0 bench instead of the patched copy.
``make eco-source`` applies the patches in name order, so the bench patch
goes in before the RTL patch. The two touch different folders, and the order
does not matter. ``make eco-full-signoff`` does not call it, so
``make eco-source`` must be run first whenever either patch has changed.

The copy edge itself is not observable through the ring, because the core
edge of an access is not seen at the ports. The sweep shows where the count
changes and that the change is monotonic, but a copy one edge early or late
would look the same as a core access one edge later or earlier. A clearing
write whose core edge meets the fall of ``over_limit`` exactly is accepted
either way. Only the clear check of ``average`` holds ``over_limit`` low
around a clear for certain, and no run clears with the threshold at its
maximum. A ``slot_start`` sampled at the copy edge, where the counter's
clear and the copy meet, was not tried. The RTL has no scan chains, so only
the clock gates and reset bypass that the scan pins control were exercised,
not a shift. Only the default mutant draw was run. Gate-level simulation and
the rest of the sign-off were not run.
