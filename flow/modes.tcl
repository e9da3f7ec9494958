# both modes at both corners, clocks propagated and port budgets from the trees' mean arrival
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_ss -mode shift -liberty [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)]
define_scene shift_ff -mode shift -liberty [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)]
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode func
