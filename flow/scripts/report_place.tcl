# ---------------------------------------------------------------------------
# report_place.tcl    Placed timing at the slow corner
# ---------------------------------------------------------------------------

set slow   [sta::find_scene slow]
set report [open $::env(REPORTS_DIR)/3_place_slow.rpt w]

puts $report [format "%-26s %10.1f ps" "setup WNS, slow corner" \
                [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $report [format "%-26s %10.1f ps" "setup TNS, slow corner" \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $report [format "%-26s %10d" "failing endpoints" [sta::endpoint_violation_count max]]
puts $report ""

# Ten worst endpoints over all path groups
set paths {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10 \
                -endpoint_path_count 1 -sort_by_slack] {
  lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]]]
}
puts $report [format "%10s  %-56s  %s" "slack(ps)" "startpoint" "endpoint"]
foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
  lassign $path slack startpoint endpoint
  puts $report [format "%10.1f  %-56s  %s" $slack $startpoint $endpoint]
}
close $report
