# ---------------------------------------------------------------------------
# post_pdn.tcl    Supply check and M7 keep-out after the grid
# ---------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

source [file join [file dirname [info script]] keepout.tcl]
