# ---------------------------------------------------------------------------
# clock_picture.tcl    Clock-tree viewer picture of a routed database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] own_load.tcl]

check::read_odb
check::read_corner_libs
check::read_timing

# The viewer draws each buffer at its arrival on the given parasitics. The
# GUI ends a check::run body with an error, so this script runs bare.
set picture $::env(PICTURE_PNG)
file delete $picture
file mkdir [file dirname $picture]
gui::show_widget "Clock Tree Viewer"
save_clocktree_image -clock clk -width 900 -height 900 $picture
gui::hide_widget "Clock Tree Viewer"

if {![file isfile $picture]} {
  puts "FAIL clock_picture no picture written"
  exit 1
}
puts "PASS clock_picture $picture"
