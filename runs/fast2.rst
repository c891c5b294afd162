..
   ---------------------------------------------------------------------------
   fast2.rst    Spare clock leaves in the 3.0 ECO stage
   ---------------------------------------------------------------------------

==============================================
Run ``fast2``: spare clock leaves in the ECO
==============================================

Run ``fast2`` repeated the closing ECO stage of run ``pass14`` on a copy of
that run's routed results, at twelve threads, with the release's own
function-mode session (``fast/scripts/eco.tcl``). Ahead of the first round,
which routes every signal net again, ``fast/scripts/spare_leaf.tcl`` moves
each spare flop to the ungated leaf buffer of ``clk`` within 40 um whose
output arrival at SS is nearest the mean of all such leaves. It answers the
spare-clock miss of run ``pass14``, where the two spare flops of window x6y4
arrived 0.4 ps after every other flop at TT. The views were then built
(``make fast-handoff``) and ``make -k -j2 fast-full-signoff fast-own-checks
NUM_CORES=12`` ran on the result, in the working tree of ``f7dc3da`` with
the ECO scripts added.

1. Stages
=========

The shift-mode session equals run ``pass14``'s. The table below compares the
function-mode session and the final figures of both runs.

=====================================  ==================  ==================
Figure                                 ``pass14``          ``fast2``
=====================================  ==================  ==================
Spare flops moved to another leaf      --                  48 of 62
Nets changed in round 1                68                  118
Setup, hold after the ECO (flow)       +7.5 ps, +2.7 ps    +8.8 ps, +2.6 ps
Setup, ``func`` SS (sign-off)          +11.3 ps            +11.1 ps
Hold, ``func`` FF (sign-off)           +0.5 ps             +1.4 ps
Insertion SS, FF (own table)           313.9 ps, 225.6 ps  310.2 ps, 224.2 ps
Window SS, FF (own table)              50.4 ps, 51.9 ps    49.1 ps, 51.4 ps
Clock-pin slew at TT                   37.3 ps             34.5 ps
Spare-clock check at SS, TT, FF        pass, fail, pass    pass, pass, pass
Static IR drop                         1.53%               1.53%
Power at the workload                  95.2 mW             95.2 mW
=====================================  ==================  ==================

The ECO session took 47 min 30 s at a peak of 38.6 GB, and the sign-off run
with the own checks 24 min 50 s.

2. Sign-off and own checks
==========================

All twelve own checks passed (``runs/reports/own_checks_fast2.txt``). The
sign-off gave SIGNOFF FAIL with 29 checks passed, ``record`` 18 of 18 against
run ``pass14``'s rows among them, and ``rebuilt`` failed, since the committed
views were those of run ``pass14``
(``runs/reports/signoff_fast2_rpe_fast.txt``):

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 216 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rpe_fast (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The LEF equals run ``pass14``'s. The Liberty views differ in 881 (SS) and
728 (FF) entries, since every signal net was routed again, such as the
``dpd_gnt`` clock-to-output at SS (493.5 ps against 505.9 ps). The views of this
run replace those of run ``pass14`` in ``handoff/3.0/``, and the ECO
scripts join the 3.0 flow, so that the next clean ``make signoff-fast``
at twelve threads is expected to repeat this run and pass ``rebuilt``.

3. Not checked
==============

No clean ``make signoff-fast`` of the flow with these scripts has run yet.
The release run on this build was not made.
