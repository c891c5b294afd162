..
   ---------------------------------------------------------------------------
   placement_base.rst    Placement from the committed files
   ---------------------------------------------------------------------------

======================================
Run ``base``: placement from a clone
======================================

A fresh clone of commit ``7e0c5b2`` (RTL of ``27f35cf``, ``LANES`` = 2) was
taken through ``make place`` with six threads in 62.5 minutes. Global placement
took 35 minutes of that. The outline report gave::

   standard cells                    93624
   standard-cell area              11143.2 um2
   utilization                       52.00 %
   core                            320.112 x 200.070 um
   die                             327.024 x 204.390 um

OpenSTA with the ``func`` constraints and placement parasitics gave::

   worst slack max 99.53
   tns max 0.00

The worst endpoints are again the first stage of the correlator's operators,
now followed by the steering half-0 register of the table port. The table below
compares the two placements.

==========================  ==============  ==============
Figure                      ``lanes2``      ``base``
==========================  ==============  ==============
standard cells              93,269          93,624
standard-cell area (um2)    11,084.8        11,143.2
setup WNS at SS (ps)        +64.1           +99.5
setup TNS at SS (ps)        0               0
SLVT share at synthesis     16.2%           19.4%
==========================  ==============  ==============

``make check-floorplan`` passed all eleven items on this database, the
synchronizer flops included, which run ``lanes2`` had failed. The scan chains
are not stitched yet, and the check reports them so.

The flow's own placement report still shows -3,194.4 ps from ``scan_en`` into
ring-domain scan enables, for the reason given in ``placement_lanes2.rst``.
These paths are not timed in either sign-off mode. The cause is that the
one-period bound between the two clocks overrides the multicycle path that the
repair constraints gave ``scan_en``. The repair constraints now bound
``scan_en`` to the 10 ns shift period with ``set_max_delay`` and drop its hold
check. A placement with that change, on an earlier copy of the RTL at
``LANES`` = 4 (run ``flow4``, 73 minutes on four threads), had no failing
endpoint::

   setup WNS +23.4 ps, TNS 0, worst path u_steer_sram_6 rd_out to a lane's
   steering register

The placement from the committed files has not been repeated with the change.

``layout_place.png`` is this database.
