# ---------------------------------------------------------------------------
# rpe_flow.sdc    Repair constraints of the implementation flow
# ---------------------------------------------------------------------------

source $::env(RPE_FUNC_SDC)

# Shift paths from one scan flop to the next must get hold repair, so the
# flow times them at the functional clock with scan_en left free
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture at the tester's 100 MHz,
# so its fanout to the scan flops and clock gates gets ten core cycles
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9  -hold  -from [get_ports scan_en]
