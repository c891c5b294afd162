..
   ---------------------------------------------------------------------------
   README.rst    Table of implementation runs of rpe
   ---------------------------------------------------------------------------

==========
Run table
==========

Each run that decided something is listed below with the stage it reached and
its main figures. Setup figures are at SS (0.63 V, 100 C) in the ``func`` mode,
with 5% OCV, 10% derate on the SRAMs and 30 ps of setup uncertainty. A dash
means that the stage did not produce the figure. Each run has a record in this
folder.

============  ==================  ========  ========  =========  ========  ===  ==================================
Run           Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area
============  ==================  ========  ========  =========  ========  ===  ==================================
``trial``     synthesis           --        --        --         --        --   103,372 cells, 33,867 um2
``lanes2``    detailed placement  +64.1     0         --         --        --   93,269 cells, 11,085 um2; 52.02%
``early``     early sign-off      --        --        --         --        --   5 of 5 checks passed on ``base``
``base``      detailed placement  +99.5     0         --         --        --   93,624 cells, 11,143 um2; 52.00%
``bench``     bench and mutants   --        --        --         --        --   16 of 16 bench items; 26 of 30
``stitch``    logic checks        --        --        --         --        --   8 chains of 1259; crossings 7 of 7
``base``      clock tree          +2.8      0         +9.0       --        --   10,230 hold buffers
``base``      global route        --        --        --         0         --   14.7% of routing resources
``base``      detailed routing    -96.7     -3,086    -43.3      0         12   94,690 cells, 12,318 um2; 53.84%
``pass1``     detailed placement  +69.8     0         --         --        --   93,624 cells at synthesis; 52.00%
``pass1``     clock tree          +1.3      0         +12.2      --        --   9,587 hold buffers
``pass1``     global route        --        --        --         0         --   14.5% of routing resources
``pass1``     detailed routing    -16.3     --        -13.0      0         0    598.2 mm, 927,836 vias
``pass1``     ECO and sign-off    -44.8     -1,611    -4.6       --        *    94,612 cells, 12,328 um2; 53.85%
``grid2``     power and IR        --        --        --         --        --   IR 1.39% VDD, 1.40% VSS on pass1
``pass2``     clock tree          +54.6     0         +13.5      --        --   4,576 hold buffers
``pass2``     global route        +16.2     0         +15.0      0         --   14.04% of routing resources
``pass2``     detailed routing    +49.7     --        +2.4       0         0    581.5 mm, 896,035 vias
``pass2``     ECO and sign-off    +49.5     0         +4.2       --        0    SIGNOFF PASS; 11,926 um2; 53.65%
``pass3``     clock tree          +54.3     0         +9.1       --        --   insertion 353.9 ps (estimates)
``pass3``     global route        +25.3     0         +14.6      0         --   14.07% of routing resources
``pass4``     clock tree          +29.6     0         +11.3      --        --   4,678 hold buffers; insertion 349.4 ps
``pass4``     global route        --        0         +15.0      0         --   14.08% of routing resources
``pass4``     detailed routing    +40.5     --        +1.8       0         0    582.5 mm, 895,836 vias
``pass4``     ECO and sign-off    +40.4     0         +3.5       --        0    SIGNOFF PASS at release; 11,929 um2
``pass5``     make signoff        +40.4     0         +3.5       --        0    SIGNOFF PASS at 747d6ce; repeats pass4
``gplfast``   global route        --        0         +15.0      0         --   14.05%; placement without routability mode
``bench11``   bench and mutants   --        --        --         --        --   16 of 16 on 1.1; 29 of 30, 19 of 20
``eco1``      1.1 ECO, sign-off   +40.6     0         +3.6       --        0    SIGNOFF PASS (``rpe_eco``); 12,020 um2
``pass6``     make signoff, 1.0   +40.4     0         +3.5       --        0    equals ``pass5`` byte for byte
``eco2``      1.1 release run     +40.6     0         +3.6       --        0    SIGNOFF PASS at ``ef7aecd``; equals ``eco1``
``pass7``     make signoff, both  +40.6     0         +3.6       --        0    SIGNOFF PASS ``rpe`` and ``rpe_eco`` at ``98cd6db``
``bench12``   bench and mutants   --        --        --         --        --   16 of 16 on 1.2; 30 of 30, 19 of 20
``metal1``    1.2 ECO, sign-off   +40.6     0         +3.6       --        12   28 passed; corner spacing on new wires
``metal2``    1.2 ECO layout      --        --        --         --        0    21 of 21 nets routed; 10 spares used
``pass8``     make signoff, 1.2   +40.6     0         +3.6       --        0    SIGNOFF PASS ``rpe_metal``; equals ``metal2``
``pass9``     make signoff, 1.2   +40.6     0         +3.6       --        0    one go at ``25195d3``; equals ``pass8``
``compact1``  global route        +15.2     0         +15.0      0         --   2.0 floorplan trial; 20.02%; south pins crowded
``compact3``  placement           +40.9     0         --         --        --   2.0 floorplan kept; fills 29 to 56%
``compact3``  global route        +15.4     0         +15.0      0         --   19.97% of routing resources
``compact3``  detailed routing    --        --        --         0         0    599.8 mm, 894,273 vias, 32 min
``compact3``  ECO and sign-off    +19.4     0         -3.5       --        0    26 passed; grid, ir, slack, record fail
``pass10``    detailed routing    +15.5     0         +15.0      0         0    ``make signoff-compact``; ECO stopped (DRT-1231)
``pass11``    ECO and sign-off    +24.1     0         -4.3       --        0    own ECO on ``pass10``'s build; 26 passed; removal miss
``pass12``    ECO and sign-off    +23.7     0         +7.2       --        0    own two ECO sessions; 27 passed; rebuilt, record fail
``pass13``    signoff-compact     +23.7     0         +7.2       --        0    one go at ``5618353``; SIGNOFF PASS; as ``pass12``
``cost1``     cost table          -27.0     -279.6    --         --        --   1.2 netlist at 909 ps; -50.4 ps on ``pass9``
``trial12``   detailed routing    -6.0      --        -0.4       0         0    1.2 netlist in the 3.0 flow; 13.98%
``fast1``     placement           +40.2     0         --         --        --   3.0 RTL; +20.9 ps before repair; 51.79%
``fast1``     global route        +16.1     0         +15.0      0         --   13.27% of routing resources
``pass14``    make signoff-fast   +11.3     0         +0.5       --        0    28 passed, ``rebuilt`` failed; 95.2 mW
``pass14``    release run         +11.3     0         +0.5       --        0    SIGNOFF PASS at ``911b6a0``; 30 passed
``fast2``     ECO and sign-off    +11.1     0         +1.4       --        0    spare leaves; 29 passed, ``rebuilt`` failed
``mend1``     metal ECO, sign-off -24.5     --        +6.0       --        0    2.1: 19 spares; 28 passed; slack, electrical fail
``mend2``     metal ECO, sign-off +23.7     0         +7.2       --        0    2.1: 26 spares; SIGNOFF PASS, 30 passed
``mend3``     metal ECO, sign-off +11.1     0         +0.7       --        0    3.1: 33 spares; SIGNOFF PASS, 30 passed
``mend3``     metal ECO, sign-off +40.0     0         +3.6       --        0    1.3: 31 spares; SIGNOFF PASS, 30 passed
============  ==================  ========  ========  =========  ========  ===  ==================================

The first ``base`` row is the placement of the previous landing. The other
``base`` rows are this checkout's run, placed at 81.7 ps of setup slack.
Hold is not judged before the clock tree is built. Run ``pass1`` is
``make signoff`` from a clean clone; its routed slack is OpenSTA's in the ECO
stage before repair, and its last row is the sign-off command's, after the
ECO (* 39,416 routing-rule markers from the ECO's reroute, 0 before it). Slack after the clock tree
uses placement parasitics and the flow's repair constraints, at both corners.
Run ``pass2``'s global-route row is OpenSTA on global-route parasitics after
the stage's repair, its routing row OpenSTA on extracted wires before the
ECO, and its last row the sign-off command's. Run ``pass3`` stopped after
global routing. Run ``pass4`` is ``make signoff`` from a clean clone of
``aa50a94``: its global-route row is the stage's own repair on global-route
parasitics (no setup miss at its 15 ps margin), its routing row OpenSTA on
extracted wires in the ECO stage before its function-mode repair, and its last row the sign-off
command's in the release run.
Run ``eco1`` is release 1.1, an ECO on run ``pass5``'s final database: its
row is the sign-off command's on the 1.1 database, and its hold figure is the
shift-mode removal check of the ring reset synchronizer.
Run ``eco1``'s sign-off run built the 1.0 bench beside the 1.1 RTL. Run
``pass6`` is ``make signoff`` from a clean clone, and run ``eco2`` the 1.1
part from a clean clone on ``pass6``'s build, whose release run was the first
with the 1.1 bench. Run ``pass7`` is one ``make signoff`` from a clean clone
of ``98cd6db`` with an empty build: it rebuilt and signed off both releases,
and its row gives the 1.1 figures of its ``rpe_eco`` sign-off run.
Runs ``compact1`` and ``compact3`` are release 2.0 layouts in the compact
outline. Their global-route rows are the stage's own repair at its 15 ps
margins, and the last ``compact3`` row is the sign-off command's, whose hold
figure is the shift-mode miss on ``scan_in[4]`` at TT. Run ``pass10`` is
``make signoff-compact`` from a clean clone of ``442e266``; its row gives the
global-route repair and the routed result, and its ECO stage stopped. Run
``pass11`` is the derivative's own function-mode ECO session on run
``pass10``'s build; its row is the sign-off command's, whose hold figure is
the shift-mode removal miss of the core reset synchronizer at FF. Run
``pass12`` is the derivative's own shift-mode and function-mode ECO sessions
on the same build; its row is the sign-off command's, which failed only the
comparison with the views of run ``compact3`` and the missing record row. Run
``pass13`` is one ``make signoff-compact`` from a clean clone of ``5618353``
with ``--record``, whose row is the sign-off command's.

The records are:

* ``synthesis_lanes.rst``: the first synthesis and the choice of ``LANES``,
* ``placement_lanes2.rst``: the first placement of the full design,
* ``placement_base.rst``: the placement from the committed files,
* ``early_signoff.rst``: the early sign-off run on that database,
* ``bench_mutants.rst``: the bench and the first mutant run,
* ``scan_stitch.rst``: the stitching trials and the logic checks before the tree,
* ``clock_tree_base.rst``: the clock tree, SRAM taps, hold repair and global
  routing of run ``base``,
* ``route_base.rst``: detailed routing, the final database and its checks,
* ``pass1.rst``: ``make signoff`` from a clean clone: every stage, the ECO
  stage, the full sign-off run (summary in ``reports/signoff_pass1.txt``)
  and the own checks,
* ``grid_pass2.rst`` (run ``grid2``): the power grid change for IR drop,
* ``pass2.rst``: the designed clock tree, repair at global route, routing,
  the rebuilt ECO stage, the hand-off views, sign-off (figures in
  ``signoff.csv``) and the own checks, and the tree stage of run ``pass3``
  with the review's fixes,
* ``pass4.rst``: ``make signoff`` from a clean clone with the review's fixes,
  the renewed views and the release run (summaries in
  ``reports/signoff_pass4.txt``, ``reports/signoff_release.txt`` and
  ``reports/own_checks_pass4.txt``), and run ``pass5``, ``make signoff``
  from a clean checkout of the release commit (section 7; summaries in
  ``reports/signoff_pass5.txt`` and ``reports/own_checks_pass5.txt``).
* ``placement_gplfast.rst`` (trial ``gplfast``): ``pass4``'s floorplan placed
  without the routability mode, to global routing.
* ``bench_1_1.rst`` (run ``bench11``): the bench of release 1.1, its cases,
  coverage and mutants.
* ``compact_floorplan.rst`` (runs ``compact1`` to ``compact3``): the 2.0
  outline, bare-floorplan check, regions and first grid runs,
* ``compact3.rst``: the first full 2.0 layout, its sign-off and own checks
  and the two fixes that followed,
* ``pass10.rst``: the first ``make signoff-compact`` from a clean clone, to
  detailed routing, and the stop of its ECO stage,
* ``pass11.rst``: the derivative's own function-mode ECO session on run
  ``pass10``'s build, its sign-off and own checks, the removal miss and the
  timing of its path in four sessions, and a shift-mode session after the
  function-mode one, whose routing stopped,
* ``pass12.rst``: the derivative's two ECO sessions on run ``pass10``'s
  build, its sign-off and own checks, and the views committed from it,
* ``pass13.rst``: ``make signoff-compact`` from a clean clone with SIGNOFF
  PASS and the release run of 2.0,
* ``cost1.rst``: the cost table of the 1.2 function at 909 ps, placed in the
  1.0 floorplan and on run ``pass9``'s routed database, by unit and path
  class, and the RTL changes that it decided,
* ``trial12.rst``: the 1.2 netlist through the 3.0 flow at 909 ps, to the
  first ECO round,
* ``fast1.rst``: the 3.0 RTL at synthesis, placement and global route, the
  first IR run and the checks seen to fail (outline ceiling, digest list),
* ``pass14.rst``: the first ``make signoff-fast`` from a clean clone beside
  the lock, its views and rows, and the release run of 3.0 on its build
  (``reports/signoff_pass14_rpe_fast.txt``,
  ``reports/signoff_pass14_release.txt``, ``reports/own_checks_pass14.txt``,
  ``clock_arrival_pass14.rpt``),
* ``fast2.rst``: the ECO stage of run ``pass14`` again with the spare flops
  moved to leaves near the mean arrival, every own check passing, and its
  views committed (``reports/signoff_fast2_rpe_fast.txt``,
  ``reports/own_checks_fast2.txt``),
* ``mend1.rst``: the capture mend's gate patch, its check against the mended
  synthesis, the routing rounds of release 2.1 and its failing sign-off
  (``reports/signoff_mend1_rpe_2_1.txt``, ``reports/own_checks_mend1.txt``,
  ``reports/spare_map_mend1.txt``),
* ``mend2.rst``: the second form of the gate patch judged on the 2.0 and 3.0
  databases, the routing ways tried, the 3.0 rebuild, and release 2.1 routed
  and signed off (``reports/signoff_mend2_rpe_2_1.txt``,
  ``reports/own_checks_mend2.txt``, ``reports/spare_map_mend2.txt``,
  ``layout_compact21.png``),
* ``mend3.rst``: release 3.1 routed in a third database round and signed off
  (``reports/signoff_mend3_rpe_3_1.txt``, ``reports/own_checks_mend3_3_1.txt``,
  ``reports/spare_map_mend3_3_1.txt``, ``layout_fast31.png``), the 1.x chain
  rebuilt, and release 1.3 laid out and signed off
  (``reports/signoff_mend3_rpe_1_3.txt``, ``reports/own_checks_mend3_1_3.txt``,
  ``reports/spare_map_mend3_1_3.txt``, ``layout_eco13.png``),
* ``bench_1_2.rst`` (run ``bench12``): the bench of release 1.2, the
  ``FORCE_OVER`` bit of ``CONTROL``, its cases, coverage and mutants.
* ``eco1.rst``: release 1.1 as an ECO on run ``pass5``'s database, with the
  gate patch, spare cells, scan, routing, repair, the frozen figures, timing
  before and after, and sign-off (summaries in ``reports/signoff_eco1.txt``
  and ``reports/own_checks_eco1.txt``), and its repeat from a clean clone,
  run ``eco2`` (``reports/signoff_eco2_release.txt``,
  ``reports/signoff_eco2_gatesim.txt``, ``reports/own_checks_eco2.txt``).
* ``pass6.rst``: ``make signoff`` of release 1.0 from a clean clone, equal to
  run ``pass5``.
* ``pass7.rst``: one ``make signoff`` through both releases from an empty
  build, equal to runs ``pass6`` and ``eco2``, and the release run of 1.1 on
  it (summaries in ``reports/signoff_pass7_rpe.txt``,
  ``reports/signoff_pass7_rpe_eco.txt``, ``reports/signoff_pass7_release.txt``
  and ``reports/own_checks_pass7.txt``).
* ``eco12.rst`` (runs ``metal1`` and ``metal2``): release 1.2 as a
  metal-only ECO on run ``pass7``'s 1.1 database, with the spare map, the
  scratch-session routing and its marker rounds, the route check, the spares
  left and timing at the changed registers before and after.
* ``pass8.rst``: ``make signoff`` through the 1.2 change, the digests of the
  rebuilt 1.0 and 1.1 databases, and the release run of 1.2 (summaries in
  ``reports/signoff_pass8_rpe_metal.txt``, ``reports/signoff_pass8_release.txt``
  and ``reports/own_checks_pass8.txt``).
* ``pass9.rst``: one uninterrupted ``make signoff`` through the 1.2 change,
  equal to run ``pass8``, and the release run of 1.2 on it (summaries in
  ``reports/signoff_pass9_rpe_metal.txt``, ``reports/signoff_pass9_release.txt``
  and ``reports/own_checks_pass9.txt``), and the sign-off runs and own checks
  of 1.0 and 1.1 that ``make signoff-all`` adds, on the same build
  (``reports/signoff_pass9_rpe.txt``, ``reports/signoff_pass9_rpe_eco.txt``,
  ``reports/own_checks_pass9_1_0_1_1.txt``).
