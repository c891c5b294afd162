..
   ---------------------------------------------------------------------------
   placement_lanes2.rst    First placement of the full design
   ---------------------------------------------------------------------------

====================================
Run ``lanes2``: first placement
====================================

The full RTL at ``LANES`` = 2 was taken through synthesis, floorplan, power
grid, taps, scan-flop swap, timing-driven global placement and detailed
placement (``make -C flow place VARIANT=lanes2``, six threads, 61 minutes, of
which global placement took 38). The RTL was a copy of the working tree taken
before the last control fixes, so its figures stand for the design but not for
the final commit. The outline report gave::

   standard cells                    93269
   standard-cell area              11084.8 um2
   macro area                      22160.5 um2
   utilization                       52.02 %
   core                            319.842 x 199.800 um
   die                             326.754 x 204.120 um

The core is 199.8 um tall, which leaves room for the 168 um macro columns and
the 16 um strip on the north, so the columns stand as planned.

Timing
======

The flow's own placement report gave a setup WNS of -3,199.7 ps at SS. Every
one of its worst paths started at ``scan_en`` and ended at a scan-enable pin of
a ring-domain flop. The flow's repair constraints leave ``scan_en`` free and
give it a ten-cycle multicycle path, but the ``set_max_delay`` of the
clock-domain crossing, which binds paths from ``clk`` to ``ring_clk``, overrides
that multicycle for the ring flops. These paths do not exist in either sign-off
mode, because ``scan_en`` is held by case analysis in both.

The database was then timed in OpenSTA with the ``func`` constraints and
placement parasitics. Its summary lines were::

   worst slack max 64.13
   tns max 0.00

The worst paths are the first stages of the correlator's operators and the
result port's output registers, as the table below gives.

=========  ========================================================================
Slack(ps)  Endpoint
=========  ========================================================================
64.1       ``u_correlator.g_lane[0].u_product.g_conjugate.u_k2.sum_q[14]``
69.2       ``u_correlator.g_lane[1].u_square_im.sum_q[23]``
77.1       ``u_evaluator.res_last``
79.9       ``u_evaluator.res_data[23]``
=========  ========================================================================

Placed slack at SS is thus inside the period with scan flops, clock gates, OCV
and uncertainty in. The clock is still ideal at this stage.

Floorplan check
===============

``flow/scripts/check_floorplan.tcl`` passed every item but one. Three
synchronizer flops had been swapped for scan flops
(``u_ring_node.u_acknowledge_sync.q``, ``u_request_sync.q`` and
``u_core_reset_sync.q``), because synthesis names the second stage after the
module's output. The swap script now also excludes the flops of every
``*_sync`` instance, and the run from the committed files repeats the check.

Layout
======

``layout_place.png`` shows the placed design. The input registers sit in the
west strip, the capture logic in the channel between the capture columns, and
the lanes in the steering channels. The correlator, at about 27,000 cells, does
not fit the 24 um capture channel, so the placer put it in the centre beside the
tracker and the power unit.
