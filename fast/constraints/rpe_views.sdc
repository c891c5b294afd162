# ---------------------------------------------------------------------------
# rpe_views.sdc    Constraints of the 3.0 timing views
# ---------------------------------------------------------------------------

# The function-mode constraints are read with their driving cell kept off
# the clock ports. write_timing_model counts a clock port's driving cell
# into every arc of the model (about 25 ps at SS), where at the top level
# the clock tree drives the pin.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  views_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

set views_status [catch {source [file join [file dirname [info script]] rpe_func.sdc]} views_message]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
if {$views_status} {
  error $views_message
}
