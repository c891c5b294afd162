..
   ---------------------------------------------------------------------------
   bench_mutants.rst    Bench and mutant runs on the RTL
   ---------------------------------------------------------------------------

=====================================
Run ``bench``: bench and mutants
=====================================

``signoff run signoff/rpe.toml --only lock,design,bench`` passed on the RTL of
commit ``27f35cf``::

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
         note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_grid_pass_cycles=1.3215e+05 bench_lanes=2

The first mutant run (``--only mutants``, eleven minutes on six threads) caught
24 of the 30 mutants of the draw over all modules, against a bar of 26, and
passed the draw in control logic::

   FAIL  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

The survivors, and the tests that followed, are given in the table below.

==========================================  ==================================================  ==========
Survivor                                    Test added                                          Result
==========================================  ==================================================  ==========
ring node status of an unanswered request   ``ring`` stops ``clk`` and expects status 3, then   caught
                                            status 1 while the crossing stays open
corrector saturation bound                  ``gain_track`` drives excitations of exactly        caught
                                            -32767 and -32769 in both parts
correlator final adders (two)               none yet                                            survives
tracker leading one, bit 39                 none yet                                            survives
ring reset synchronizer, stage 1            none yet                                            survives
==========================================  ==================================================  ==========

The second run, with the ``ring`` test, caught 25 of 30. A first form of the
saturation test drove -32769 and -32770, but the mutated bound lies at -32766,
so only an excitation of -32767 tells it apart, and the mutant survived. The
case now drives -32767 in the real and in the imaginary part. The model's
self-test checks that the case reaches both corners, and it fails when the
weight is moved by one.

The fourth run (``--only lock,design,bench,mutants``, eight threads) then passed
the bench again and caught 26 of 30 in the draw over all modules, which meets
the bar. Its only failure was the pending row for mutants, under which nothing
failed any more, so the row was removed. Two survivors of the control draw
remain, within its bar: a lane clock gate's enable stuck at 1, which changes
power only, and one bit of the table port's drain counter. The runs took 42 s
in all while two placement runs shared the machine, against 38.8 s alone.
