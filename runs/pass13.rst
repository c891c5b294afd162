..
   ---------------------------------------------------------------------------
   pass13.rst    make signoff-compact from a clean clone, and the release run
   ---------------------------------------------------------------------------

=============================================================
Run ``pass13``: ``make signoff-compact`` at ``5618353``
=============================================================

Run ``pass13`` is one ``make signoff-compact NUM_CORES=12
SIGNOFF_FLAGS=--record`` from a clean clone of ``5618353`` with an empty build
folder. It ran without a stop from 17:35 to 19:42 (2 h 6 min 29 s), with
exit status 0 and a peak resident set of 35.3 GB, and gave **SIGNOFF PASS**
for ``rpe_compact``, with every own check passing on the 2.0 database. Its
``record`` rows are committed in ``runs/signoff.csv`` (``fa89eba``).

1. Stages
=========

==================  ==========================================================
Stage               Figures
==================  ==========================================================
Synthesis           92,687 cells (``synth12``), 2 min 33 s
Placement           global placement 14 min 42 s; databases after placement
                    and the tree equal run ``pass10``'s byte for byte
Global route        170 hold buffers, as in run ``pass10``; the placement,
                    connectivity and global routes of every net equal run
                    ``pass10``'s (the database differs in 844 bytes that
                    hold none of them)
Detailed route      0 violations, 894,312 vias as in run ``pass10``; 32 min
                    20 s at a peak of 33.1 GB
ECO, shift mode     hold -33.7 ps at FF before, +10.6 ps after repair
ECO, function mode  round 1: setup +16.9 ps, every signal net routed again;
                    round 2: setup +23.7 ps, hold +7.3 ps, no change
==================  ==========================================================

The final DEF and every view (``rpe.v``, ``rpe.lef``, both Liberty views and
both SDC views) equal those of run ``pass12`` by their digests, so the flow
repeats at twelve threads and the views committed from run ``pass12`` are
this build's.

2. Sign-off
===========

``runs/reports/signoff_pass13_rpe_compact.txt``::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 174 s
   PASS  drc          3 of 3 items passed, 1129 s
   SIGNOFF PASS rpe_compact: 28 passed; not applicable: lock, frozen,
   antenna, levels, faults, record

=========================  =====================================================
Figure                     Run ``pass13``
=========================  =====================================================
Die                        53,015.3 um2 (290.034 x 182.790 um), at most 53,800
Setup slack                +23.7 ps (``func``, SS)
Hold slack                 +7.2 ps (``shift``, FF); +7.3 ps (``func``, FF)
IR drop                    1.59% (11.1 mV, VSS), at the gain SRAM
Power                      86.3 mW at the workload
Cell area                  11,917.2 um2 routed, 67.32% of the core
Wire                       598.7 mm, 895,202 vias, 0 DRC violations
=========================  =====================================================

Every own check passed: scan shift, four-state, clock arrival (insertion
292.1 and 209.2 ps, window 42.9 and 45.5 ps at SS and FF), spare-flop slew
at SS, TT and FF (29.6 ps at TT against 47.7 ps for the other flops), hold
buffers 3.01%, SLVT 8.70%, utilization, M7 reservation (0 overlaps) and the
floorplan check with 8 chains of 1,266 and 1,267 flops and one lockup latch.

The clone of this run lay outside the project's parent folder, so the
sign-off found no lock to compare (``lock`` not applicable); the release
run below compares it.

3. Release run
==============

``signoff run signoff/rpe_compact.toml --release -j 12`` ran twice on the
run's build, at ``fa89eba`` (``5618353`` with the ``rpe_compact`` rows of
``runs/signoff.csv``). The first, in the run's own clone, ended at 20:05
(21 min 39 s, peak 11.0 GB) with SIGNOFF PASS, 29 passed and ``lock`` not
applicable for the same reason. The second, in a clone of ``fa89eba`` beside
the lock with its ``build`` folder linked to the run's, ended at 20:24 (18
min 4 s, peak 10.7 GB) (``runs/reports/signoff_pass13_release.txt``)::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rpe_compact: 30 passed; not applicable: frozen, antenna,
   levels, faults

Its other lines equal those of the ``make signoff-compact`` run but for the
times: bench 16 of 16, coverage 99.07% of lines and 98.08% of branches,
mutants 30 of 30 and 19 of 20, gate simulation 24 of 24, and the physical
checks of section 2.
