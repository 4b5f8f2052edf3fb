# inferred gates by the load of their bank; the partition and lane gates as released
source [file join $flow_dir lib gate_sizes.tcl]
size_inferred_clock_gates
detailed_placement

source flow/etb_hist/clock.tcl
