..
   ---------------------------------------------------------------------------
   pass7.rst    Both releases from one make signoff on an empty build
   ---------------------------------------------------------------------------

=====================================================
Run ``pass7``: releases 1.0 and 1.1 from one command
=====================================================

1. Run
======

Run ``pass7`` is ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from a
clean clone of commit ``98cd6db`` with an empty build folder, started at
15:31 and ended at 19:15 (3 h 44 min, exit status 0, peak resident memory
39.2 GB). Nothing else ran on the machine beside it but a bench run of about
eight minutes during its placement. Its parts, in the order of the Makefile:

=============================================  ===========  ==================================
Part                                           Time         Result
=============================================  ===========  ==================================
1.0 flow to GDS and the ECO stage (``eco``)    1 h 44 min   detailed routing 36 min, 0 violations
1.0 hand-off views (``handoff``)               8 min        equal to run ``pass6``'s (section 2)
1.0 sign-off run (``full-signoff``)            18 min       SIGNOFF PASS ``rpe``, 29 passed
1.0 own checks (``own-checks``)                6 min        every check passes
1.1 synthesis (``eco-synth``)                  3 min        93,087 cells
1.1 ECO layout (``eco-layout``)                53 min       the ECO's routing session 18 min
1.1 hand-off views (``eco-handoff``)           4 min        LEF and Liberty equal ``handoff/1.1/``
1.1 sign-off run (``eco-full-signoff``)        19 min       SIGNOFF PASS ``rpe_eco``, 30 passed
1.1 own checks and new-logic paths             8 min        every check passes
=============================================  ===========  ==================================

The sign-off outputs are ``reports/signoff_pass7_rpe.txt`` and
``reports/signoff_pass7_rpe_eco.txt``; the own checks of both releases and
the worst paths through the new logic are ``reports/own_checks_pass7.txt``.

2. Release 1.0 part
===================

The 1.0 part equals runs ``pass5`` and ``pass6``:

==========================================  ===============================================
Item                                        Result
==========================================  ===============================================
Detailed routing, violations per pass       26,057, 3,214, 2,149, 61, 9, 2, 2, 0, as in
                                            run ``pass6``
ECO stage lines (FLW counts)                equal to run ``pass6``'s: setup 40.4 ps, hold
                                            5.3 ps after round 2
Final database, netlist and DEF             byte-equal to run ``pass6``'s
LEF, Liberty at SS and FF, netlist, SDC     byte-equal to run ``pass6``'s
SPEF at SS and FF                           equal but for the ``*DATE`` line
GDS                                         equal but for the date fields of its library
                                            and structure headers (SHA-256 with them
                                            cleared)
Own checks                                  pass, with run ``pass5``'s figures: insertion
                                            316.9 ps and window 51.3 ps at SS, 220.4 and
                                            40.4 ps at FF, chains of 1,259
Sign-off (``signoff/rpe.toml``)             SIGNOFF PASS, 29 passed, 5 not applicable
                                            (frozen, antenna, levels, faults, record)
``rpe`` rows of ``runs/signoff.csv``        unchanged by ``--record``
==========================================  ===============================================

So run ``pass7`` gives run ``pass6``'s database the sign-off verdict that
run ``pass6`` lacked (its own sign-off run was ended by the kernel's
out-of-memory handling, and its rerun never ended).

3. Release 1.1 part
===================

The 1.1 part ran on the 1.0 database that the same command had just built,
and equals run ``eco2``:

==========================================  ===============================================
Item                                        Result
==========================================  ===============================================
ECO lines (FLW counts)                      as in run ``eco1``: 81 flops stitched, chains
                                            of 1,269 and 1,270, every released cell keeps
                                            its master and place
Final database, netlist, DEF, chain file    byte-equal to run ``eco2``'s
LEF and Liberty at SS and FF                byte-equal to ``handoff/1.1/``
Netlist view                                byte-equal to run ``eco2``'s
GDS                                         equal to run ``eco2``'s but for header dates
SDC views (function and shift)              the same lines as run ``eco2``'s, but two
                                            SRAM derate lines in another order (finding
                                            E10)
Own checks                                  pass, with run ``eco1``'s figures: insertion
                                            329.2 ps and window 63.5 ps at SS, 228.4 and
                                            48.3 ps at FF, chains 7 x 1,269 and 1 x 1,270
Worst paths through the new logic           equal to run ``eco2``'s reports: setup +98.8
                                            ps, hold +16.2 ps
Sign-off (``signoff/rpe_eco.toml``)         SIGNOFF PASS, 30 passed with ``frozen`` (5 of
                                            5), ``equiv``, ``rtl`` and ``rebuilt``; 4 not
                                            applicable (antenna, levels, faults, record)
``rpe_eco`` rows of ``runs/signoff.csv``    one figure changed: ``power_mw`` 86.4231 to
                                            86.3076, since run ``eco1`` had the older bench
                                            (section 7 of ``eco1.rst``); run ``eco2``'s
                                            release run read 86.3076 as well
==========================================  ===============================================

The bench, coverage and mutants ran on the patched sources: bench 16 of 16,
coverage 3 of 3, mutants 2 of 2 with survivor 92 alone, gatesim 24 of 24.

4. Release run
==============

After ``make signoff`` ended, ``signoff run signoff/rpe_eco.toml --release -j
12`` ran on run ``pass7``'s build at the same commit (19 min), with the
``rpe_eco`` rows of ``runs/signoff.csv`` that run ``pass7`` had just written
(``reports/signoff_pass7_release.txt``)::

   PASS  frozen       5 of 5 items passed, 208 s
   PASS  gatesim      24 of 24 items passed, 988 s
   PASS  mutants      2 of 2 items passed, 1142 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rpe_eco: 31 passed; not applicable: antenna, levels, faults

Its figures: bench 16 of 16, coverage 99.07% of lines (1,066 of 1,076) and
98.08% of branches (460 of 469), mutants 30 of 30 and 19 of 20 in control
(survivor 92 alone), frozen 802 cells added, 0 removed, 0 resized, 0 moved,
602 nets routed again; setup +40.6 ps (``func``, SS), hold +4.4 ps (FF),
removal +3.6 ps, clock-pin slew 57.4 ps at TT (``spare_x6y4_flop_1``), IR
drop 1.40%, power 86.3 mW at the workload. The release run of ``rpe`` was not
repeated: run ``pass7``'s ``rpe`` sign-off ran without ``--release``, and
run ``pass4``'s release run stands for the byte-equal 1.0 database.

5. Not covered
==============

The limits of the 1.0 sign-off (no antenna rules, no device-level LVS,
typical-only SRAM views, the DRC deck on a sample of windows) hold for both
releases. Run ``pass7`` ran at twelve threads only; synthesis output depends
on the thread count, so another count gives another layout.
