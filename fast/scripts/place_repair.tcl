# ---------------------------------------------------------------------------
# place_repair.tcl    Setup repair of the placed design, ideal clocks
# ---------------------------------------------------------------------------

# The stock placement repairs slew and load only. At 909 ps the placed
# netlist needs sizing before the tree, so setup is repaired here on
# placement parasitics with ideal clocks, to the placement margin, and the
# cells are legalized again. The 1.0 placed report then follows.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [file normalize [info script]]] .. .. flow scripts report_place.tcl]
