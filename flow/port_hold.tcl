# inputs count from the mean clock arrival, which the sign-off works out afresh at each corner, and it reads their
# long nets up to 15 ps faster than the flow's extraction; paths from input ports are repaired to a wider margin
foreach mode {shift func} {
    set_mode $mode
    set_false_path -hold -from [all_registers]
}
repair_timing -hold -hold_margin $::env(PORT_HOLD_MARGIN)

# taking the false paths back also takes back the hold exceptions of the constraints, so these are read again
foreach mode {shift func} {
    set_mode $mode
    unset_path_exceptions -hold -from [all_registers]
}
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode shift
set_propagated_clock [all_clocks]
read_sdc -mode func $::env(FLOW_SDC)
set_mode func
set_propagated_clock [all_clocks]
