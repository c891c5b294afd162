..
   ---------------------------------------------------------------------------
   pass11.rst    The derivative's own ECO session on run pass10's build
   ---------------------------------------------------------------------------

==================================================================
Run ``pass11``: the function-mode ECO of 2.0 on run pass10's build
==================================================================

Run ``pass11`` is ``make signoff-compact NUM_CORES=12`` in the clone of run
``pass10``, on its build, with the derivative's own function-mode ECO session
(``compact/scripts/eco.tcl`` of ``d30407b``) in place of the 1.0 one, whose
routing had stopped there. Every stage up to the routed database is run
``pass10``'s: the clone's flow inputs equal those of ``d30407b`` (the commits
between change documents and records only), and ``make`` found them up to
date, so only the ECO stage, the views, the sign-off and the own checks ran.
It took 1 h 27 min at a peak resident set of 36.5 GB, with exit status 2.
Nothing of it is signed off.

1. ECO
======

The session routes every signal net again along its global route in its
first round, and only the changed nets in later rounds
(``runs/pass10.rst``, section 4, gives the reason).

=====================  ===================================================
Step                   Figures (SS and FF, function mode)
=====================  ===================================================
Shift mode (1.0        hold -51.8 ps before, +5.3 ps after repair (23
session)               buffers), new nets unextracted
Round 1                setup +16.9 ps, hold +7.3 ps, 7 slew and
                       capacitance violations; 48 nets changed; the wires
                       of 90,709 signal nets destroyed and routed again:
                       24,547 violations in the first iteration, 0 after
                       the eighth
Round 2                setup -2.2 ps, hold +7.5 ps on the new wires; one
                       cell resized, 3 nets routed with every other wire
                       kept: 63 violations, then 0
Round 3                setup +24.1 ps, hold +7.5 ps; no net changed
=====================  ===================================================

Routing every net again moved setup by 19 ps (+16.9 to -2.2 ps), and the
second round recovered it.

2. Sign-off
===========

``signoff run signoff/rpe_compact.toml -j 12`` on the final database
(``runs/reports/signoff_pass11_rpe_compact.txt``): 26 passed, failed
``slack``, ``rebuilt`` and ``record``::

   FAIL  slack        44 of 45 items passed, 150 s
           fail removal/shift/FF: -0.004296 ns (at least 0), rst_n to
           u_core_reset_sync.sync_stage1$_DFF_PN0_/RESETN; 2 of 4 endpoints
           miss, by 0.008592 ns in all
   SIGNOFF FAIL rpe_compact (not signed off): 26 passed; failed: slack,
   rebuilt, record

``rebuilt`` compares the committed views of run ``compact3`` with this
build's and was expected to fail; ``record`` has no ``rpe_compact`` row yet,
since the run had no ``--record``. Among the passed checks: ``drc`` with 0
violations, ``lvs``, ``routing``, ``equiv``, ``gatesim`` 24 of 24, ``ir`` at
1.543% VDD and 1.591% VSS (11.1 mV, at the gain SRAM), equal to the figure
on run ``pass10``'s database before the ECO, and power 86.3 mW. Setup is
+24.1 ps. Every own check passed on the final database: insertion 292.6
and 209.6 ps and window 43.2 and 45.8 ps at SS and FF, spare-flop TT slew
29.6 ps against 47.5 ps for the other flops, hold buffers 3.01%, SLVT 8.70%,
utilization 66.83%, M7 reservation 0 overlaps, 8 chains of 1,266 and 1,267
flops with one lockup latch.

3. The removal miss
===================

The 1.0 shift-mode session had read +5.3 ps after its repair, and the
sign-off read -4.3 ps at FF on the final wires. The input delay of ``rst_n``
names as reference the register nearest the mean clock arrival, which the
sign-off's SDC helper chooses when the SDC is read. The same path was timed
on the final database in four ways:

==================================================  ===========  ==========
Session                                             Reference    Removal
                                                    arrival, ps  slack, ps
==================================================  ===========  ==========
ECO loading (SDC before parasitics), both corners        184.3       +3.1
ECO loading, fast corner alone                           181.7       +0.5
Fast corner alone, parasitics before the SDC             180.5       -0.7
Sign-off, FF                                             176.9       -4.3
==================================================  ===========  ==========

Timed in ``openroad`` with the sign-off's libraries and either the sign-off's
SPEF or the ECO's, the path read -4.30 ps both times, so the parasitics
agree and the gap lies in the session. The last 3.6 ps come from the clock
gates: the sign-off's Liberty copies drop the ``when`` of the ICG clock arcs,
so with ``scan_en`` held the flops behind the gates count towards the mean
arrival there and not in the ECO sessions. Routing every net again moved the
check by about 2.2 ps more.

4. A shift-mode session after the function-mode one
====================================================

A third session was tried on this build: the final database, the fast
corner alone, the parasitics before the SDC, and repair to 10 ps. It placed
8 hold buffers and routed their 16 nets with every other wire kept. On the
database with its fillers (removed for the repair) the router found 210
violations, still 208 after a full iteration, and stopped in the third with
DRT-1231 on ``u_correlator.g_lane[1].u_square_im.sum_q[15]$_DFF_P_/SI``,
the pin of run ``pass10``. On the same wires without fillers (the second
round's database) it found 263 violations in the first iteration and was
stopped by hand in the second, at 8 minutes an iteration over the whole die.
Both runs load a routed database and route a few nets with every other wire
kept; the second round of the function-mode session, which routes in the
session that routed every net, was clean.

5. Next
=======

The shift-mode repair moves ahead of the function-mode session into a
session of the derivative's own (``compact/scripts/eco_shift.tcl``): the
fast corner alone, the parasitics read before the SDC, and repair to 10 ps,
so that its buffers are routed with every net in the first round. The third
session is dropped. Run ``pass12`` tries it on the same build.
