..
   ---------------------------------------------------------------------------
   pass6.rst    Rebuild of release 1.0 from a clean checkout
   ---------------------------------------------------------------------------

============================================
Run ``pass6``: release 1.0 rebuilt by make
============================================

1. Run
======

Run ``pass6`` is ``make signoff NUM_CORES=12`` from a clean clone of commit
``f830c8e``, whose design files are those of release 1.0 (``747d6ce``), with
an empty build folder. Its Makefile held the 1.0 part of ``make signoff``
only: the flow to GDS, the ECO stage, the hand-off views, the sign-off run of
``signoff/rpe.toml`` and the own checks. The run was stopped with SIGSTOP
three times and continued later (in global placement, at the start of
detailed routing and at the start of the ECO stage's routing session, and in
its sign-off run), so that its router and that of the 1.1 ECO runs never held
memory at the same time. Stopping changes no result, but the stage times in
its logs include the pauses.

2. Equal to run pass5
=====================

Run ``pass5`` is ``make signoff`` from a clean checkout of ``747d6ce``. The
table below compares the two runs.

==========================================  ===============================================
Item                                        Result
==========================================  ===============================================
Detailed routing, violations per pass       26,057, 3,214, 2,149 and on, the same in both
ECO stage lines (FLW, RSZ and DRT counts)   equal: 5 in the shift session, 17 in the main one
Final netlist ``6_final.v``                 byte-equal
Final DEF ``6_final.def``                   byte-equal
LEF, Liberty at SS and FF, netlist, SDC     byte-equal (``build/handoff/``)
GDS                                         equal but for the date fields of its library
                                            and structure headers
==========================================  ===============================================

The ECO stage printed the same lines as in run ``pass5``::

   [INFO FLW-0980] round 1: setup 40.5 ps, hold 1.8 ps, 2 slew and capacitance violations
   [INFO FLW-0982] round 1: 40 nets to route, 0 of them without a global route
   [INFO FLW-0980] round 2: setup 40.4 ps, hold 5.3 ps, 0 slew and capacitance violations
   [INFO FLW-0984] corner slow: setup 40.4 ps, hold 6.7 ps
   [INFO FLW-0984] corner fast: setup 269.5 ps, hold 5.3 ps

The GDS was compared with its BGNLIB and BGNSTR records' dates cleared, and
the two SHA-256 digests were equal.

3. Sign-off
===========

The own checks of run ``pass6`` all pass, with run ``pass5``'s figures
(insertion 316.9 ps and window 51.3 ps at SS, 220.4 ps and 40.4 ps at FF,
chains of 1,259). Its sign-off run of ``signoff/rpe.toml`` was ended by the
kernel's out-of-memory handling (``make[1]: *** [Makefile:90: full-signoff]
Killed``) after ``design`` had passed, while the 1.1 runs held most of the
memory. ``make full-signoff NUM_CORES=6`` then ran again in the same clone on
its own build. When this record was written it had passed every check that
had ended, ``gatesim`` (24 of 24) and ``rtl`` among them, with ``drc``,
``ir``, ``mutants`` and ``record`` still running, so run ``pass6`` has no
sign-off verdict of its own. Run ``pass5``'s SIGNOFF PASS stands for the
same, byte-equal database.

Run ``pass7`` (``pass7.rst``) rebuilt the same database byte for byte and
gave it SIGNOFF PASS.
