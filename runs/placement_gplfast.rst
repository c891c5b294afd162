..
   ---------------------------------------------------------------------------
   placement_gplfast.rst    Trial gplfast: placement without routability
   ---------------------------------------------------------------------------

============================================================
Trial ``gplfast``: Global Placement without Routability Mode
============================================================

Run ``pass4``'s global placement spent 28 routability loops on a RUDY
estimate that overflows along the SRAM pin columns (``pass4.rst``, section 5).
Trial ``gplfast`` asks what those loops buy. It took run ``pass4``'s
floorplan (``2_floorplan.odb``, commit ``aa50a94``) through placement, the
clock tree and global routing with the committed scripts and a single change
on the command line, ``GPL_ROUTABILITY_DRIVEN=0``. It ran at three threads
beside another run. No setting of the flow was changed, and the trial stopped
after global routing.

The table below compares it with run ``pass4`` (twelve threads).

=========================================  ==========================  ==========================
Figure                                     ``pass4``                   ``gplfast``
=========================================  ==========================  ==========================
global placement, iterations               2,452 (28 routability)      391
global placement, CPU time                 2,417 s user                1,142 s user
global placement, wall time                19 min 27 s (12 threads)    15 min 46 s (3 threads)
placed setup WNS at SS                     +68.9 ps                    +79.9 ps
tree insertion at SS, estimates            349.4 ps                    355.0 ps
tree window at SS / FF, estimates          50.1 / 39.0 ps              60.1 / 40.6 ps
tree repair: setup, hold, hold buffers     +29.6, +11.3 ps; 4,678      +50.0, +12.3 ps; 4,465
global route overflow, usage               0, 14.08%                   0, 14.05%
global route repair                        155 hold buffers            183 hold buffers; 21 setup endpoints inside the 15 ps margin
=========================================  ==========================  ==========================

Without the loops, global placement needed half the CPU time and global
routing still found no overflow, so the routability mode buys nothing that
global routing shows on this floorplan. The tree came out 5.6 ps later and
10 ps wider at SS on placement estimates, because the islands of flops moved.
Run ``pass4`` lost 32.5 ps of insertion from these estimates to the routed
table, so 355.0 ps is not a miss by itself. The trial was not routed, so its
routed timing, window and insertion are unknown. A placement without the
routability mode must go through ``make signoff`` before the flow adopts it,
and then CI's placement gets shorter by the time of the loops.
