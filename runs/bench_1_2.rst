..
   ---------------------------------------------------------------------------
   bench_1_2.rst    Bench of release 1.2 and its verification figures
   ---------------------------------------------------------------------------

==============================================
Run ``bench12``: bench of the over-limit force
==============================================

1. Bench
========

Release 1.2 adds ``CONTROL`` bit 9, ``FORCE_OVER``. The bench change is held
in ``eco/rpe_1_2_bench.patch``, which ``make metal-source`` applies after the
two 1.1 patches and the 1.2 RTL patch, to the copy in ``build/eco12/src/``.
The 1.0 bench in ``tb/`` and the 1.1 bench patch are unchanged, so
``make verify`` and ``make eco-verify`` do not see it. The sign-off takes at
most twelve runs, so the new checks are folded into the runs ``window``,
``ring`` and ``resets``, and ``eco/design_1_2.json`` keeps the twelve entries
of release 1.1.

The bench keeps the bit as the core holds it in each cycle, and from it the
expected ``over_limit``: high in the cycle after each cycle with the bit set,
and kept high at the end of any pass during a cycle of which the bit was 1.
The cycles of a pass are those after the edge that samples its
``slot_start`` up to the edge that transfers its last beat. Records,
``OVER_COUNT`` and ``OVER_SEEN`` keep their 1.1 checks.

The core edge of a ring access is not seen at the ports. Each run that uses
the bit first sets it with ``over_limit`` low and no pass running, and takes
the access edge as two edges before the rise. That edge must lie after the
edge that samples the fourth word and no later than the response header.
The distance from the fourth word, 24 core cycles in every run, then places
every later write of the bit, which is sent only when the ring is idle and
the crossing closed. A set with ``over_limit`` low must raise it exactly two
cycles after its placed edge, so a different distance fails the run. Writes
are placed at an edge by driving ``slot_start`` for that edge, or by holding
the last beat and releasing it for that edge. Every other write of
``CONTROL`` carries the bit as it stands.

2. Cases and runs
=================

The new model case ``force`` has one slot with m = 0 and the top threshold.
Its records carry no flag and repeat each time the slot is played, so only
the bit can hold ``over_limit`` high.

The table below gives each case of the specification and the run and check.

=====================================  ===========  ==============================================
Case                                   Run          Check
=====================================  ===========  ==============================================
set with the flag low                  all three    ``over_limit`` high two cycles after the
                                                    access; ``STATUS`` bit 0 and ``OVER_SEEN`` 1
set with the flag high                 ``window``,  no change; the pass does not lower the flag
                                       ``resets``
clear between passes                   ``resets``,  the flag stays high until a clean pass ends
                                       ``ring``
set and clear in mid pass              ``resets``   set at record 50 raises the flag at once;
                                                    cleared at record 200, the pass keeps the flag
set at the accept edge                 ``resets``   the pass keeps the flag (cleared at its
                                                    last-beat edge)
clear at the accept edge               ``resets``   the pass is clean and lowers the flag
set at the last-beat edge              ``resets``   the flag low for one cycle, then high
clear at the last-beat edge            ``resets``   the flag stays high
result port stalled                    ``resets``   a 2,300-cycle stall with the bit set, cleared
                                                    after 1,500 cycles and set 500 cycles later
read-back and reserved bits            ``ring``     writes with bits 31:10 set read them as zero
step size and window with the bit      ``ring``,    read-back; slot 2 of ``window`` takes m = 6
set and clear                          ``window``   from a write with the bit set
``OVER_SEEN`` cleared while forced     ``resets``   reads 1 after the write
records and ``OVER_COUNT``             ``window``,  equal to the case: flagged records of
                                       ``resets``   ``window`` slot 1, none in case ``force``
core reset with the bit set            ``resets``,  ``CONTROL`` reads 0x000000A8, the flag low,
                                       ``ring``     ``OVER_SEEN`` 0
ring reset alone                       ``ring``     the bit kept through a ring reset that cuts a
                                                    ``CAPTURE_TIMEOUT`` write
=====================================  ===========  ==============================================

The model takes a release: ``Block(RELEASE_1_2)`` keeps bit 9 and the force
rules, and the default, release 1.1, keeps bit 9 reserved. ``run_slot`` takes
``forced`` for a bit set and cleared within the pass. Nine new model tests,
thirteen with their parameters, cover read-back, the flag, records and counts, ``OVER_SEEN``, the core reset
and the ``force`` case.

3. Results
==========

``make check-cases model-test`` on this branch: the committed cases equal the
model's (the earlier folders unchanged, ``force`` added), 56 model tests pass.

``make metal-verify NUM_CORES=4`` on the bench patch of commit ``19a330b``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 217 s
   PASS  mutants      2 of 2 items passed, 528 s
         note: survivor 92 (control): rpe_clock_gate.sv:16: u_evaluator.g_lane[0].u_lane.u_clock_gate.enable stuck at 1 in 'enable | ~reset_n'

Coverage is 99.07 % of lines (1068 of 1078) and 98.08 % of branches (460 of
469); what is not reached lies in ``rpe_regs.sv`` and ``rpe_tracker.sv`` of
release 1.0, as in run ``bench11``. The mutants are 30 of 30 over all modules
and 19 of 20 in control logic, mutant 92 again. The default draw places no
mutant in the force bit or in the evaluator's over-limit logic, so these
figures do not by themselves show that the new checks catch a fault there.

The table below gives the simulation time of each run.

=========================  ==========
Run                        Time (s)
=========================  ==========
``workload``               1.41
``first_slot``             0.87
``average``                2.82
``gain_track``             3.04
``window``                 2.20
``capture``                1.58
``skip``                   1.62
``weight_load``            2.21
``backpressure,seed=3``    1.49
``core_reset,seed=5``      0.27
``ring,seed=7``            0.08
``resets,seed=11``         5.24
total                      22.83
=========================  ==========

``resets`` grows from 1.69 s in run ``bench11`` by the five passes of case
``force``.

The section 5 change to ``resets`` was checked with ``make metal-bench
NUM_CORES=4`` alone: bench 16 of 16, 23.15 s of simulation, ``resets``
5.42 s. Coverage and mutants were not run again on it.

5. Check against a damaged design
=================================

A scratch copy of the 1.2 RTL outside the repository had the force bit taken
out of the pass's hold in ``rpe_evaluator.sv`` (``else if (over_cause)``
replaced by ``else if (overrun)``), so that a bit set and cleared within a
pass no longer kept the flag. The bench of commit ``19a330b`` passed
``resets`` on it: each of its forced passes had the bit set at the accept or
at the last-beat edge as well, which the copy still honours. The fifth pass
of ``resets`` now clears the bit at record 200, after it was set at record 50,
and the set at the accept edge is cleared at the last-beat edge instead.
Built with ``-O0`` from the patched copy, ``resets`` passes on the 1.2 RTL
and fails on the damaged copy at the end of that pass::

   BENCH FAIL 1012506.500 ns core edge 827433: over_limit expected 1, seen 0 (last pass end at core cycle 1012506, flagged 0, ignored strobe 0)
   BENCH FAIL 1012506.500 ns core edge 827433: over_limit after the last beat of slot 0: model expects 1, seen 0

6. Limits
=========

The access edge of a ring write is measured, not known: a design whose
crossing latency differed by a cycle between writes would fail as a
misplaced write, not as a wrong flag. Only ``window`` among the case runs
carries the bit through passes; ``workload``, ``average`` and the others run
with it clear. Writes were placed at the accept and last-beat edges of one
pass each, not swept across neighbouring edges. Gate-level simulation and
the rest of the 1.2 sign-off were not run. ``make verify`` and
``make eco-verify`` were not run again: neither takes ``tb/`` changes here,
the 1.1 patches or the 1.2 patches, and the model keeps release 1.1 as its
default.
