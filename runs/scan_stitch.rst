..
   ---------------------------------------------------------------------------
   scan_stitch.rst    Scan stitching trials and logic checks before the tree
   ---------------------------------------------------------------------------

======================================
Run ``stitch``: scan chains and checks
======================================

The stitching hook ran by itself on the IO-placed database of run ``base``
(``3_2_place_iop.odb``, commit ``ed31410`` less the change below), and the
stitched netlist was given to the sign-off command's logic checks before the
flow reached the clock tree. Cell positions at that stage are the skip-IO
estimate, so the chain order of this trial is not the final one. The chains
themselves are::

   [INFO FLW-0958] scan: 10072 flops in 8 chains of 1259, 274 ring_clk flops
                   on chain 0, 1 lockup latch

The floorplan check walked all eight chains back from ``scan_out``
(``scan_chains``: lengths 1259 each, 10072 of 10072 flops, one lockup latch).
To see it fail, the lockup latch was bypassed in a copy of the database, so
that the first ``ring_clk`` flop took its scan input straight from the last
``clk`` flop::

   FAIL  scan_chains  ... 0 lockup latches; faults: {u_corrector.gain\[22\]...
                      (clk) to u_ring_node.address\[0\]... (ring_clk) through 0 latches}

The first stitch closed chain 0 with the ring flops. The crossings check then
found the chain's last flop, a ``ring_clk`` register, driving ``scan_out``,
which function mode times on ``clk``::

   scheme = "?"; from = ["u_ring_node.ring_settle_count[1]"]; to = ["scan_out"]

The ring flops now open the chain, ahead of a lockup latch clocked by
``ring_clk``, so that every chain ends on a ``clk`` flop. The remaining
crossings were listed in ``signoff/rpe.toml``. With both changes:

========================================  ==============  ==============
Check (``--only``) on the stitched netlist  Before          After
========================================  ==============  ==============
``size``                                  2 of 2          2 of 2
``structure``                             7 of 7          7 of 7
``crossings``                             1 of 2 (89)     7 of 7
``equiv``                                 not run         6 of 6 (108 s)
========================================  ==============  ==============

``equiv`` compared the netlists with ``scan_en`` and ``scan_mode`` at 0, as
``[[inserted]]`` holds them, and left the scan outputs out. Shift mode is not
searched by ``crossings``; the scan shift simulation covers it on the final
netlist.
