..
   ---------------------------------------------------------------------------
   pass10.rst    First make signoff-compact from a clean clone
   ---------------------------------------------------------------------------

=========================================================
Run ``pass10``: ``make signoff-compact`` at ``442e266``
=========================================================

Run ``pass10`` is one ``make signoff-compact NUM_CORES=12
SIGNOFF_FLAGS=--record`` from a clean clone of ``442e266`` with an empty build
folder, the first with both fixes of run ``compact3``. It stopped in the
closing ECO stage after 1 h 47 min, with exit status 2 and a peak resident set
of 35.6 GB, so no final database, views or sign-off were made. Nothing of it
is signed off.

1. Stages
=========

The table below gives the figures of each stage at SS in the ``func`` mode.
Every stage up to detailed routing finished, and the outline and region
fills equal those of run ``compact3``.

==================  ==========================================================
Stage               Figures
==================  ==========================================================
Placement           setup +40.2 ps; 21 spare clusters, 42 spare flops; 8
                    chains of 1,266 and 1,267 flops, the 274 ``ring_clk``
                    flops on chain 3; 20 min of global placement
Clock tree          insertion 328.8 ps, window 42.3 ps at SS; 205.2 ps and
                    42.7 ps at FF (estimated wires)
Global route        19.92% of the resources, no overflow; setup +15.5 ps
                    after repair, 170 hold buffers
Detailed route      0 violations; 598.7 mm of wire, 894,312 vias; 40 min at
                    a peak of 32.9 GB
ECO, shift mode     hold -51.8 ps before, +5.3 ps after repair
ECO, function mode  round 1: setup +16.9 ps, hold +7.3 ps, 7 slew and
                    capacitance violations; 3 buffers in 2 nets; stopped
==================  ==========================================================

Every spare cell of the routed database has both supply pins on their nets
(0 of 882 off, against 882 of 882 in run ``compact3``'s routed database), so
the spare fix holds.

2. Stop
=======

The function-mode session repaired two slew violations with three buffers,
legalized them (one moved 17.1 um), and routed the 48 nets whose pins changed
with every other wire kept. In the router's third iteration, with 260
violations left among the new wires, it stopped on a scan input
(``runs/reports/pass10_eco_stop.txt``)::

   [ERROR DRT-1231] Pin u_correlator.g_lane\[1\].u_square_im.sum_q\[15\]$_DFF_P_/SI
   does not have access point
   Error: eco.tcl, 75 DRT-1231

The first round was run again on the run's build in a scratch session, up to
the routing, to see what it changed. It gave the same repair, and with it
three facts.

* The three buffers went to (198.3, 51.3), (182.6, 76.4) and (141.4, 72.6)
  um, on two slew nets of the lanes and the centre, far from the flop.
* The 48 nets to route are those two nets and their buffers' nets, the
  reset nets and the ``scan_in[3]`` path with the 23 hold buffers of the
  shift-mode session. The flop's scan-input net is not among them.
* No cell within 3 um of the flop, in its row or the next ones, differs
  between the routed database and the shift-mode one.

So the router reached the pin while it repaired violations among the new
wires, on a net that the session had not asked it to route. The likely
cause, not proved, is that in this incremental mode only the pins of the
changed nets get access points, so a kept net that the repair rips up
cannot be routed again. In run ``compact3`` the same session had one
violation to repair and its 41 nets routed clean. The stage is the 1.0 ECO
script, which the derivative uses as it is and may not edit.

The routed database before the ECO (``5_route.odb``) gives the place of
the pin. The flop (``SDFHx1_ASAP7_75t_L``) stands at (56.43, 164.43) um in
the north of the capture channel, abutted on the east by an
``XOR2x2_ASAP7_75t_R`` and on the west by another. Its scan input is on net
``_009315_``, the output of the chain's previous flop, ``carry_q[15]`` of the
same unit, which also drives an inverter and that XOR, so the net is both a
chain link and a functional net.

3. Power and IR drop
====================

The routed database of the run, before the closing ECO, was finished on its
own (``do-6_report`` and ``do-gds`` of the ``compact`` variant, as the 1.0
flow finishes before its ECO), and the sign-off's ``power`` and ``ir`` checks
were run on it (``signoff run signoff/rpe_compact.toml --only power,ir -D
final=compact``, ``runs/reports/signoff_pass10_power_ir.txt``)::

   PASS  power        4 of 4 items passed, 343 s
   PASS  ir           2 of 2 items passed, 497 s
   pass drop/VDD 1.543 % (at most 2), 10.8 mV at u_gain_sram.u_macro (115.045, 91.536)
   pass drop/VSS 1.5914 % (at most 2), 11.1 mV at u_gain_sram.u_macro (115.045, 91.152)
   figures: power_mw=86.34

The worst drop lies at the gain SRAM in the centre, as in 1.0 (1.39% and
1.40%), not in a channel, and it is under the 1.8% at which the plan
tightens the M5 and M6 straps over the channels. The straps are kept. The
closing ECO adds only a few buffers, and the sign-off of the final database
must confirm the figure.

4. Next
=======

The derivative needs its own ECO session whose routing cannot stop on a kept
net. The next run should first find where the 294 violations of the first
iteration lie (the router's report of the round), and then either give the
router the pin access of every net in the regions that it repairs, or limit
it to the changed nets with one iteration and route the rest of the markers
in a second, full pass. Both are for the next run. Then one ``make signoff-compact`` from a clean clone gives
the views to commit, and a second one and the release run must repeat them.
