# ---------------------------------------------------------------------------
# rpe_flow.sdc    Repair constraints of the implementation flow
# ---------------------------------------------------------------------------

source $::env(RPE_FUNC_SDC)

# Shift paths from one scan flop to the next must get hold repair, so the
# flow times them at the functional clock with scan_en left free
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, at the tester's 100 MHz.
# Its fanout to the scan flops and clock gates of both clocks is bounded to
# the shift period, which also overrides the bound between the two clocks,
# and has no hold check.
set_max_delay 10000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
