..
   ---------------------------------------------------------------------------
   eco12.rst    Release 1.2 metal-only ECO on the 1.1 final database
   ---------------------------------------------------------------------------

=================================================
Runs ``metal1`` and ``metal2``: release 1.2 ECO
=================================================

1. Change
=========

Release 1.2 adds ``FORCE_OVER``, bit 9 of ``CONTROL`` (specification, section
4.7). The RTL change is ``eco/rpe_1_2_rtl.patch``: the register and its read-back
in ``rpe_regs``, and the force ORed with the ignored-slot overrun into the
evaluator's set and pass-seen terms. The bench change is
``eco/rpe_1_2_bench.patch`` (run ``bench12``). ``make metal-source`` applies the
two 1.1 patches and then the two 1.2 patches to ``build/eco12/src``, and ``make
metal-synth`` synthesizes that copy with the 1.0 flow settings (variant
``synth12``), which ``equiv`` takes as the reference. The 1.0 and 1.1 RTL,
constraints and scripts are unchanged, and the 1.1 copy takes its two patches
by name (review finding M1).

Runs ``metal1`` and ``metal2`` are ``make metal-layout NUM_CORES=12`` on run
``pass7``'s 1.1 final database, whose digests ``tests/release/checksums.txt``
records. Run ``metal1`` ran the scripts of ``60bb7a3`` with its working-tree
changes, which ``bbdbf02`` committed, and was signed off with them (28
passed, ``routing``, ``drc`` and ``record`` failed, section 3). Run ``metal2``
ran the scripts of ``bdccd4d``. Run ``pass8`` (``pass8.rst``) repeats run
``metal2``'s layout byte for byte from ``make signoff``, and so does run
``pass9`` (``pass9.rst``), one uninterrupted ``make signoff``.

2. Gate patch
=============

``eco/scripts/metal_1_2.tcl`` rewires spare cells of the 1.1 clusters by
connection edits alone. Each edit names the net that the pin must stand on
first (its cluster's tie net for a spare input, no net for a spare output), so
the session stops if the database is not the expected one. It then checks that
every cell, fill included, keeps its master, place and orientation, and that
none was added. The spare map below is the session's own listing
(``eco12_spare_map.txt``), one line per cell output, with the RTL signal that
it gives.

=====================  =======  ======================================================  =======================
Cell                   Master   Function                                                Inputs
=====================  =======  ======================================================  =======================
``spare_x3y0_flop_0``  SDFHx1   ``u_regs.control_force_over``, QN its inverse           D from the reset gate
``spare_x3y0_inv_0``   INVx1    ``write_control``                                       inverse of the 1.1 enable
``spare_x3y0_mux_0``   AO22x1   load multiplexer, inverted                              write data bit 9, QN
``spare_x3y0_nor_0``   NOR2x1   next state with the core reset                          1.1 reset tap
``spare_x3y0_buf_0``   BUFx2    inverse of the force toward the evaluator               QN
``spare_x5y1_mux_0``   AO22x1   inverse of ``over_cause``, as an AND                    1.1 inverse overrun
``spare_x5y1_nor_0``   NOR2x1   ``over_cause`` out of reset, for ``pass_overrun_seen``  evaluator reset copy
``spare_x3y0_nor_2``   NOR2x1   ``CONTROL`` address and the force                       1.1 address decode
``spare_x3y0_nand_0``  NAND2x1  inverse of the read-back at a request                   1.1 request
``spare_x3y0_mux_1``   AO22x1   inverse of read-data bit 9, as an AND                   1.1 read-mux term
=====================  =======  ======================================================  =======================

Three released pins move to the new nets: input C of ``_125582_`` (the set and
hold term of ``over_limit``), input B of ``_125534_`` (the set term of
``pass_overrun_seen``) and input B of ``_092731_`` (read-data bit 9). Ten spare
cells of two clusters are used. ``over_limit`` stays in its own flop, and the
force flop keeps its scan input, scan enable and output, so the chains and the
chain file of 1.1 stand.

The first version ORed the force into the inverse overrun net ``net6652``
itself. ``equiv`` failed on one register::

   fail registers: 1 of 10135 registers' next states differ from the
   synthesised netlist: u_sequencer.slot_ignored

In the 1.1 netlist the term ``~reset & overrun`` is shared by
``pass_overrun_seen`` and the sequencer's ``slot_ignored``, so forced cycles
would also have counted as ignored slots. The force now enters only at the two
evaluator pins (review finding M5). ``equiv`` and ``rtl`` then passed on the
patched netlist.

The force flop was chosen by hold at FF: with the load multiplexer in place
and the new nets unrouted, the session measured both spare flops of the
cluster beside the register unit.

=====================  ============  ============  =================================
Flop                   Hold at FF    Setup at SS   Routed, run ``metal2``
=====================  ============  ============  =================================
``spare_x3y0_flop_0``  +39.7 ps      +361.7 ps     chosen; hold +46.8, setup +337.1
``spare_x3y0_flop_1``  +33.8 ps      +362.0 ps     --
=====================  ============  ============  =================================

Neither flop is among the north-east spare flops of finding E7; both hang on
the leaf of the register unit.

3. Routing
==========

Every net that the change touched loses its wire: 21 nets, 8 of them new (the
session's ``eco12_touched_nets.txt``). Global routes of only those nets come
from an incremental global route in the same session. ``metal_route.py`` then
reads the patched DEF in a scratch session, makes each of the 91,092 other
signal nets special with its wires, patches and vias as special wiring
(1,746,360 shapes), and routes the touched nets alone with the flow's layers
(M2 to M7, M7 obstructions kept). ``metal_splice.py`` appends their wires to
the patched database, and compares the DEF text of every net with the scratch
routing (touched nets) or with the 1.1 layout (every other net).

The router checks no corner spacing against special wiring. Run ``metal1``
routed clean in the scratch session, but sign-off's ``routing`` and ``drc``
found 12 corner-spacing markers between new wires and held ones::

   fail rules/Corner_Spacing/M2: 8 in .../routing/violations.txt: _001944_ and
   spare_x5y1_low at 224.233 62.037 um, _005044_ and eco12_force_load_n at
   143.053 21.501 um, ...
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   at (135.50, 21.34) in rpe

The splice session now runs the router's checker on the spliced database, with
every net regular, over the touched nets' area. A marker that involves a
touched net becomes an obstruction of the next scratch session, 10 nm beyond
the marker, and the touched nets are routed again (review finding M6). With a
40 nm margin the obstructions of the second round closed the pins of cluster
``x4y1``'s tie net, which shorted. That cluster gave only the second stage of
the force buffer, so run ``metal2`` drives the force net from one spare buffer
(``spare_x3y0_buf_0``) and leaves ``x4y1`` untouched.

==========  ==============  =========================================
Round       Obstructions    Markers on touched nets after the splice
==========  ==============  =========================================
1           0               10
2           10              1
3           11              0
==========  ==============  =========================================

Before the first route, spare ``spare_x3y0_nor_1`` had been tried for the
address decode: its output pin could not be reached past a held M2 wire (a
short against ``_004825_``), and ``spare_x3y0_nor_2`` took its place. The
scratch session now fails on any violation that the router leaves.

``make metal-route-check`` compares the DEF wiring of every net of the 1.2
layout with the 1.1 layout (``build/metal_route/route_check.rpt``, run
``metal2``)::

   nets                       91267
   touched by the change      21
   wiring new or changed      21
   pins changed               12
   changed, not touched       0
   removed                    0
   PASS metal_route rerouted=21 touched=21 untouched_changed=0

Run on the 1.0 and 1.1 layouts with this list, the same check fails as it
should: ``FAIL metal_route rerouted=611 touched=23 untouched_changed=606``.

4. Spares left
==============

The session counts the spares by window (``eco12_spares_left.txt``; tie cells
are not counted). Two of the 31 clusters are used, and 29 are untouched.

=========  =====  ====  ====  ==============================================
Window     Cells  Used  Left  Left by kind
=========  =====  ====  ====  ==============================================
``x3y0``   20     8     12    buf 1, aoi 2, inv 3, nor 2, nand 3, flop 1
``x5y1``   20     2     18    buf 2, mux 1, aoi 2, inv 4, nor 3, nand 4, flop 2
others     580    0     580   29 full clusters
all        620    10    610
=========  =====  ====  ====  ==============================================

.. image:: layout_eco12_small.png

The picture (``make metal-picture``, ``runs/layout_eco12.png``) marks the ten
reused spares in red and the spares left in green.

5. Timing at the changed registers
==================================

``make metal-endpoints`` reports the worst setup and hold slack into each
register whose input logic the change touched, on the 1.1 database of run
``pass7`` and the 1.2 database of run ``metal2``, in both modes at SS and
FF. The table gives the function mode (ps). The force flop's D was tied low in
1.1, so it has no timed path there. ``slot_ignored`` keeps its logic, but the
net that it shared with ``pass_overrun_seen`` lost a load and was routed
again.

=====================  ======  ==========  ==========  ==========  ==========
Register               Corner  Setup 1.1   Setup 1.2   Hold 1.1    Hold 1.2
=====================  ======  ==========  ==========  ==========  ==========
force flop             SS      --          +337.1      --          +106.1
``over_limit``         SS      +246.8      +198.2      +122.1      +122.0
``pass_overrun_seen``  SS      +236.9      +230.9      +91.6       +91.5
``reg_read_data[9]``   SS      +292.7      +241.7      +104.2      +104.7
``slot_ignored``       SS      +183.4      +231.7      +239.2      +191.1
force flop             FF      --          +624.0      --          +46.8
``over_limit``         FF      +373.7      +373.6      +50.3       +50.2
``pass_overrun_seen``  FF      +584.5      +571.8      +39.6       +39.6
``reg_read_data[9]``   FF      +625.9      +599.4      +46.6       +46.8
``slot_ignored``       FF      +588.8      +606.0      +114.4      +90.2
=====================  ======  ==========  ==========  ==========  ==========

In the shift mode the hold figures are the same, but for ``over_limit``
(+132.9 ps at SS and +60.7 ps at FF in both releases), and setup has the
10 ns period. Hold at FF into the force flop's D rose from +39.7 ps, measured
with the new nets unrouted when the flop was chosen, to +46.8 ps routed.

``make metal-paths`` gives the worst paths through the reused spares and the
three moved pins (``build/metal_paths/``, run ``metal2``)::

   func  SS  setup  198.2 ps at u_evaluator.over_limit$_SDFFE_PN0P_/D
   func  SS  hold    54.7 ps at u_ring_node.reg_address[15]$_DFFE_PP_/SI
   func  FF  setup  373.6 ps at u_evaluator.over_limit$_SDFFE_PN0P_/D
   func  FF  hold    20.7 ps at u_ring_node.reg_address[15]$_DFFE_PP_/SI
   shift SS  hold    54.7 ps, shift FF hold 20.7 ps at the same pin

The worst hold path runs from the force flop's output along its scan chain,
which 1.1 had already.
