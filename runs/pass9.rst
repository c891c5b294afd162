..
   ---------------------------------------------------------------------------
   pass9.rst    Releases 1.0, 1.1 and 1.2 from one make signoff on an empty build
   ---------------------------------------------------------------------------

================================================================
Run ``pass9``: one uninterrupted ``make signoff`` through 1.2
================================================================

1. Run
======

Run ``pass9`` is ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a
clean clone of ``25195d3`` with an empty build folder, started at 02:50 and
run in one go. ``25195d3`` holds the design files of ``3511e48`` unchanged;
its later commits add records, documents and the ``metal-endpoints`` report
target (``eco/scripts/metal_endpoints.tcl``), which ``make signoff`` does
not run. Nothing else ran beside
it but a one-line memory logger (``free`` once a minute).

=============================================  ===========  ====================================
Part                                           Ended        Result
=============================================  ===========  ====================================
1.0 flow to detailed routing                   04:00        ``5_route.odb``
1.0 ECO stage (``eco``)                        04:36        final database
1.0 hand-off views (``handoff``)               04:44
1.1 synthesis and ECO layout                   05:41        ``eco-synth``, ``eco-layout``
1.1 hand-off views (``eco-handoff``)           05:49
digests of 1.0 and 1.1 (``release-check``)     05:50        24 of 24 equal to run ``pass7``
1.2 synthesis (``metal-synth``)                05:52        variant ``synth12``
1.2 layout (``metal-layout``)                  06:10        three scratch rounds, as run ``metal2``
1.2 views (``metal-handoff``)                  06:18
1.2 sign-off run, own checks, paths, route     06:39        SIGNOFF PASS ``rpe_metal``, 30 passed
=============================================  ===========  ====================================

``make signoff`` took 3 h 48 min 49 s of wall time, exit status 0, with a
peak resident set of 39.2 GB (``/usr/bin/time -v``); the machine's used
memory peaked at 38.8 GB at 05:39, in the detailed route of the 1.1 ECO
layout.

2. Releases 1.0 and 1.1
=======================

``make release-check`` against ``tests/release/checksums.txt`` (digests of
run ``pass7``)::

   PASS checksums: 24 of 24 equal for release 1.0, 1.1

3. Release 1.2
==============

The 1.2 layout and views of run ``pass9`` equal run ``pass8``'s (and so run
``metal2``'s) byte for byte: ``6_1_fill.odb``, ``6_final.odb``,
``6_final.v``, ``6_final.def`` of the ``eco12`` variant and the LEF,
netlist, Liberty and SDC views in ``build/handoff12`` (SHA-256 compared
file by file after the run). ``--record`` rewrote ``runs/signoff.csv`` with
the same 16 ``rpe_metal`` figures that run ``pass8`` wrote, so the file did
not change.

``signoff run signoff/rpe_metal.toml --record`` gave SIGNOFF PASS, 30
passed and 4 with nothing to judge (antenna, levels, faults, and record, which
the run wrote) (``reports/signoff_pass9_rpe_metal.txt``). Its items and
figures are those of run ``pass8`` (``pass8.rst``, section 3); only the
order in which the parallel checks ended and their times differ:
``frozen`` 7 of 7 (0 added, 0 removed, 0 resized, 0 moved, 21 nets routed
again), ``equiv`` and ``rtl`` 6 of 6 each, setup +40.6 ps (``func``, SS), hold
+4.4 ps (``func``, FF), removal +3.6 ps (``shift``, FF, at the ring reset
synchronizer), power 86.3 mW, 92,687 cells at synthesis; the first slack of
each mode's and corner's setup and hold report under
``build/signoff/eco12/timing`` equals run ``pass8``'s.

The own checks, the worst paths through the new logic and the route check on
the 1.2 database (``reports/own_checks_pass9.txt``) all pass with the
figures of run ``pass8``: scan shift with the 1.1 chain file, the
four-state simulation, insertion 329.2 ps and window 63.5 ps at SS, 228.4 ps
and 48.3 ps at FF, hold buffers 2.96%, SLVT 16.03%, the M7 reservation (0
overlaps), the floorplan check; new-logic paths setup +198.2 ps and hold
+20.7 ps at their worst; 21 nets rerouted of 21 touched, 0 untouched
changed.

4. Release run
==============

``signoff run signoff/rpe_metal.toml --release -j 12`` in the clone of run
``pass9``, on its build, started when its ``make signoff`` had ended (06:40)
and ended at 07:01 (20 min 46 s, peak resident set 15.5 GB). It gave
SIGNOFF PASS, 31 passed and 3 with nothing to judge (antenna, levels,
faults), ``record`` among the passed with 18 of 18 figures within 2% of the
``rpe_metal`` rows of ``runs/signoff.csv``
(``reports/signoff_pass9_release.txt``). Its lines equal those of run
``pass8``'s release run but for the times and the order in which the checks
ended: bench 16 of 16, coverage 99.07% of lines and 98.08% of branches,
mutants 30 of 30 and 19 of 20 (survivor 92, as in 1.1), gate simulation 24
of 24, and the physical checks as in section 3.

5. The parts that ``make signoff-all`` adds
===========================================

After the release run, the targets that ``make signoff-all`` adds to ``make
signoff`` ran on the same build, in the same clone:
``make -j2 NUM_CORES=12 full-signoff own-checks`` (07:01 to 07:21, exit
status 0), then ``make -j3 NUM_CORES=12 eco-full-signoff eco-own-checks
eco-paths`` (07:21 to 07:42, exit status 0). ``make signoff-all`` as one
command was not run; its ``make signoff`` part is section 1.

============================  =================================================
Part                          Result
============================  =================================================
``signoff/rpe.toml``          SIGNOFF PASS, 30 passed; not applicable: frozen,
                              antenna, levels, faults
                              (``reports/signoff_pass9_rpe.txt``)
``signoff/rpe_eco.toml``      SIGNOFF PASS, 31 passed; not applicable: antenna,
                              levels, faults (``reports/signoff_pass9_rpe_eco.txt``)
own checks of 1.0 and 1.1     all pass (``reports/own_checks_pass9_1_0_1_1.txt``)
1.1 new-logic paths           worst 16.2 ps (``func``, FF)
============================  =================================================

Without ``--record``, both runs judged ``record``: 18 of 18 figures within
2% of the ``rpe`` and ``rpe_eco`` rows of ``runs/signoff.csv`` (runs
``pass4`` and ``pass7``). Their lines equal those of run ``pass7``'s
sign-off runs but for the times, the order of the checks and ``record``,
which run ``pass7`` wrote; the own checks and paths of both releases equal
run ``pass7``'s line for line (insertion 316.9 ps and window 51.3 ps at SS
for 1.0; 329.2 ps and 63.5 ps for 1.1).
