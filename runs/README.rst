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

==============  ==================  ===========  =========  ====  ========  ====  ===============================
Run             Stage reached       WNS (ps)     TNS (ps)   Hold  Overflow  DRC   Area
==============  ==================  ===========  =========  ====  ========  ====  ===============================
``trial``       synthesis           --           --         --    --        --    103,372 cells, 33,867 um2
``lanes2``      detailed placement  +64.1        0          --    --        --    93,269 cells, 11,085 um2; 52.02%
``early``       early sign-off      --           --         --    --        --    5 of 5 checks passed on ``base``
``base``        detailed placement  +99.5        0          --    --        --    93,624 cells, 11,143 um2; 52.00%
``bench``       bench and mutants   --           --         --    --        --    16 of 16 bench items; 26 of 30
==============  ==================  ===========  =========  ====  ========  ====  ===============================

Hold is not judged before the clock tree is built, and global routing has not
run yet, so the hold, overflow and DRC columns are empty for every run.

The records are:

* ``synthesis_lanes.rst``: the first synthesis and the choice of ``LANES``,
* ``placement_lanes2.rst``: the first placement of the full design,
* ``placement_base.rst``: the placement from the committed files,
* ``early_signoff.rst``: the early sign-off run on that database,
* ``bench_mutants.rst``: the bench and the first mutant run.
