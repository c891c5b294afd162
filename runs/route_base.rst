..
   ---------------------------------------------------------------------------
   route_base.rst    Detailed routing of run base
   ---------------------------------------------------------------------------

==============================
Run ``base``: detailed routing
==============================

Detailed routing of run ``base`` (commit ``a2f373e`` for the stage, twelve
threads) stopped after 61 of 64 iterations with no further gain, in 2 hours 42 minutes, at up to 36 GB. The markers
fell as below and then stayed at twelve from the fourth iteration on:

==========  ========
Iteration   Markers
==========  ========
0           27,005
3           102
4 to 60     12
==========  ========

Wire length is 607 mm, 937,272 vias, and M7 carries 4.1 mm. Every one of the
twelve markers is an M4 spacing fault between the ``read_data[0]`` pin of an
SRAM and the obstruction of the SRAM stacked directly below it::

   violation type: Metal Spacing
     srcs: net:u_capture_sram_2.read_data\[0\] inst:u_capture_sram_0.u_macro
     bbox = (35.1640, 44.1600) - (35.1880, 44.2080) on Layer M4

The pin sits on the macro's lower edge, and the floorplan abutted the stacked
SRAMs, so no route to it keeps the spacing. Commit ``d8614b7`` places stacked
SRAMs 0.54 um apart (two rows), with placement blockages in the gaps; the
floorplan stage and its check pass with it on the same synthesized netlist.
Run ``base`` was placed before that change, so its routed database keeps the
twelve markers and the ``routing`` check of the sign-off command fails on it.

Fill cells, the final report with OpenRCX extraction and the GDS (fakeram
cells empty) followed in 12 minutes. OpenSTA on the final database, with the
sign-off constraints of ``func`` and the extracted parasitics, gave:

======  ==================  ==================  =========================
Corner  Setup WNS (ps)      Hold WNS (ps)       Failing endpoints
======  ==================  ==================  =========================
SS      -96.7 (TNS -3,086)  -34.0 (TNS -602)    81 setup, 382 hold in all
FF      +214.0              -43.3 (TNS -5,413)
======  ==================  ==================  =========================

Setup was +2.8 ps and hold +9.0 ps with placement parasitics after the tree,
and the repair on global-route parasitics was skipped, so these misses are
what the ECO stage is for. The ECO stage (``flow/scripts/eco.tcl``) has not
run yet.

The own checks of the routed database (``5_route.odb``) gave:

=================  =======================================  ======
Check              Figure                                   Result
=================  =======================================  ======
hold buffers       10,230 ``BUFx2``, 745.8 um2, 6.05%       pass
SLVT share         15.19% of cells (15.34% of area)         pass
utilization        53.84% with macros, 29.41% of free core  figure
M7 reservation     607 M7 shapes, 0 on reserved tracks      pass
=================  =======================================  ======

``tests/own/run.sh`` on the final database (copies of its summary and
reports are in ``reports/``) gave:

======================  ===================================================  ======
Check                   Figure                                               Result
======================  ===================================================  ======
scan shift              8 chains of 1,259, 128 bits each, 0 mismatches       pass
four-state simulation   RTL passes, both damaged copies fail                 pass
clock arrival, SS       insertion 414.2 ps, window 254.0 ps                  fail
clock arrival, FF       insertion 310.6 ps, window 202.4 ps                  fail
floorplan and chains    all items, chains of 1,259 with one lockup latch     pass
======================  ===================================================  ======

At SS after routing the flop groups span 224.6 to 414.2 ps (mean 284.9 ps),
the free flops alone 257.4 to 414.2 ps, and the SRAM clock pins lead the mean
by -74.0 to +124.7 ps against the planned 40 to 50 ps.

The sign-off command ran only its layout checks on this database
(``--only lock,placement,macros,grid,routing,antenna``): ``placement`` 4 of
4 and ``grid`` 7 of 7 passed, ``antenna`` is N/A (the kit has no antenna
rules). ``macros`` passed 19 of 19 items, and ``routing`` 5 of 6: the only failing
item is the twelve M4 spacing markers above (``rules/Metal_Spacing/M4``), and
the trace found no open, short or wire outside the die. The full run in both modes, with timing, power, IR drop,
DRC and LVS, has not run on it.


