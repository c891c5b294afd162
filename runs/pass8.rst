..
   ---------------------------------------------------------------------------
   pass8.rst    Release 1.2 from make signoff on an empty build
   ---------------------------------------------------------------------------

=========================================================
Run ``pass8``: releases 1.0 and 1.1 rebuilt, 1.2 applied
=========================================================

1. Run
======

Run ``pass8`` is ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a
clean clone with an empty build folder. It did not run in one go:

* It started at 21:47 from commit ``bbdbf02``. At 23:11, in the 1.0 flow's
  ECO stage, the kernel's out-of-memory killer ended its detailed route
  (exit 137), while the splice session of run ``metal2``, whose rule check
  of the spliced database takes about 10 GB, ran beside it.
* The clone was brought to ``bdccd4d``, whose changes from ``bbdbf02`` touch
  only the 1.2 scripts, and ``make signoff`` resumed at 23:24 on the same
  build. The flow's own make rebuilt the 1.0 ECO stage from its start.
* Before its 1.2 stage began, the clone was brought to ``3511e48``, which adds
  only the 1.2 views in ``handoff/1.2/``.

So the 1.0 and 1.1 parts ran the scripts of ``bbdbf02`` and ``bdccd4d``,
which are the same for them, and the 1.2 part those of ``3511e48``. Nothing
else ran beside the resumed run but light timing sessions of run ``metal2``
and a release run of ``metal2`` that a memory guard ended at 01:37, before it
reached its heavy checks.

=============================================  ===========  ====================================
Part                                           Ended        Result
=============================================  ===========  ====================================
1.0 flow to detailed routing                   22:56        first start
1.0 ECO stage (``eco``), resumed               23:52        final database
1.0 hand-off views (``handoff``)               00:00
1.1 synthesis and ECO layout                   00:57        ``eco-synth``, ``eco-layout``
1.1 hand-off views (``eco-handoff``)           01:05
digests of 1.0 and 1.1 (``release-check``)     01:05        24 of 24 equal to run ``pass7``
1.2 synthesis (``metal-synth``)                01:08        variant ``synth12``
1.2 layout (``metal-layout``)                  01:31        three scratch rounds, as run ``metal2``
1.2 views (``metal-handoff``)                  01:35
1.2 sign-off run and own checks                01:57        SIGNOFF PASS ``rpe_metal``, 30 passed
=============================================  ===========  ====================================

2. Releases 1.0 and 1.1
=======================

``make release-check`` compares 24 files with ``tests/release/checksums.txt``,
which ``tests/release/checksums.py write`` made from run ``pass7``'s build:
for each release the final database, netlist and DEF, and the LEF, netlist,
GDS, SPEF, Liberty and SDC views. GDS is compared with the dates of its
headers cleared, SPEF without its ``*DATE`` line, and the 1.1 SDC views by
their sorted lines (review finding E10)::

   PASS checksums: 24 of 24 equal for release 1.0, 1.1

On a copy of the 1.1 views with one Liberty value changed, the same check
fails (``FAIL checksums: 11 of 12 equal for release 1.1``).

3. Release 1.2
==============

The 1.2 layout of run ``pass8`` equals run ``metal2``'s: ``6_1_fill.odb``,
``6_final.odb``, ``6_final.v``, ``6_final.def``, the spare map, the marker
list and the scratch routing byte for byte, and the SPEF and GDS but for
their dates. The record of the change is ``eco12.rst``.

``signoff run signoff/rpe_metal.toml --record`` gave SIGNOFF PASS, 30
passed and 4 with nothing to judge (antenna, levels, faults, and record, which
the run wrote) (``reports/signoff_pass8_rpe_metal.txt``). Its main figures:

==================================  ==============================================
Figure                              Run ``pass8``
==================================  ==============================================
``frozen``                          7 of 7 items; 0 added, 0 removed, 0 resized,
                                    0 moved, 21 nets routed again
``equiv``, ``rtl``                  6 of 6 items each
Setup slack, worst                  +40.6 ps (``func``, SS), as in 1.1
Hold slack, worst                   +4.4 ps (FF); removal +3.6 ps (``shift``, FF)
Clock-pin slew at TT                57.4 ps at ``spare_x6y4_flop_1``, as in 1.1
Port registers near the mean        25.4 ps at SS, 16.7 ps at FF
``routing``, ``drc``, ``lvs``       pass; 0 router violations
IR drop                             1.40% (9.8 mV) at 86.3 mW
Bench, coverage, mutants            16 of 16; 99.07% and 98.08%; 30 of 30, 19 of 20
Gate simulation                     24 of 24 items
Cells at synthesis                  92,687 (variant ``synth12``)
==================================  ==============================================

The ``rpe_metal`` rows of ``runs/signoff.csv`` are this run's. The resumed
``make signoff`` took 2 h 33 min of wall time, exit status 0, with a peak
resident set of 39.7 GB, in the 1.0 flow's ECO stage.

The own checks on the 1.2 database (``reports/own_checks_pass8.txt``) all
pass: scan shift through the eight chains with the 1.1 chain file, the
four-state simulation, insertion 329.2 ps and window 63.5 ps at SS, 228.4 ps
and 48.3 ps at FF (those of 1.1), hold buffers 2.96%, SLVT 16.03%, the M7
reservation (0 overlaps, 456 M7 shapes) and the floorplan check. The worst
paths through the new logic and the route check are those of run ``metal2``
(``eco12.rst``, sections 3 and 5).

4. Release run
==============

``signoff run signoff/rpe_metal.toml --release -j 12`` on the build of run
``pass8``, started when its ``make signoff`` had ended, gave SIGNOFF PASS,
31 passed and 3 with nothing to judge (antenna, levels, faults), ``record``
among the passed with 18 of 18 figures within 2% of the rows that run
``pass8`` wrote (``reports/signoff_pass8_release.txt``): bench 16 of 16,
coverage 99.07% of lines and 98.08% of branches, mutants 30 of 30 and 19 of
20 (survivor 92, as in 1.1), gate simulation 24 of 24, and the physical
checks as in section 3.
