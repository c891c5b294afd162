..
   ---------------------------------------------------------------------------
   early_signoff.rst    Early sign-off on the first placed database
   ---------------------------------------------------------------------------

=================================
Run ``early``: early sign-off
=================================

``signoff run signoff/rpe.toml --early`` ran on the placed database of run
``lanes2`` (six minutes). It passed ``lock``, ``placement`` (taps) and
``constrained`` (19 of 19 items), and failed two checks::

   FAIL  exceptions   2 of 3 items passed
         fail paths: 2 of 12 exceptions match no path in any mode:
         set_false_path at flow/constraints/rpe_func.sdc:127, ...:128
   FAIL  sdc          17 of 21 items passed
         fail uncertainty/func: ring_clk: no [[timing.clock]] gives uncertainty_ns
         fail input_delay/shift: ... no [[timing.port]] gives input_ns

The causes and fixes are given in the table below.

===========================  ================================================  ==========================================
Failure                      Cause                                             Fix
===========================  ================================================  ==========================================
false paths on scan ports    the chains are not stitched yet, so ``scan_in``    removed from the ``func`` constraints until
                             drives nothing and ``scan_out`` is constant        the chains exist
ring clock uncertainty       the constraints give ``ring_clk`` the core         a ``ring_clk`` entry with that uncertainty
                             clock's uncertainty, which no limit covers         in ``signoff/rpe.toml``
port budgets in ``shift``    the locked budgets name the ``func`` mode only     ``shift`` entries with the same budgets in
                                                                                ``signoff/rpe.toml``
===========================  ================================================  ==========================================

With these fixes, the early run on the database of run ``base`` passed every
check that it makes (five minutes)::

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL rpe (not signed off): 5 passed

Not judged by an early run: slack, the clock tree, parasitics and the routed
checks.
