# clocks
create_clock -name core_clk -period 853.333 [get_ports core_clk]
create_clock -name rxclk_a -period 1280 [get_ports rxclk_a]
create_clock -name rxclk_b -period 1280 [get_ports rxclk_b]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# the clock muxes pass the functional clocks
set_case_analysis 0 [get_ports scan_mode]
# the scan flops take their D inputs
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memories have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# drivers and loads
# the driver stays on a line of its own, because the hand-off views are written from a copy without it
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# pcs lanes
# each edge captures the bit launched at the opposite edge, which is valid from 160 ps after that edge until
# 160 ps before the capturing one, counted at the clock pin
set rxa_lanes [get_ports rxa_lane*]
set_input_delay -clock rxclk_a -max 480 $rxa_lanes
set_input_delay -clock rxclk_a -min 160 $rxa_lanes
set_input_delay -clock rxclk_a -clock_fall -max 480 -add_delay $rxa_lanes
set_input_delay -clock rxclk_a -clock_fall -min 160 -add_delay $rxa_lanes
set rxb_lanes [get_ports rxb_lane*]
set_input_delay -clock rxclk_b -max 480 $rxb_lanes
set_input_delay -clock rxclk_b -min 160 $rxb_lanes
set_input_delay -clock rxclk_b -clock_fall -max 480 -add_delay $rxb_lanes
set_input_delay -clock rxclk_b -clock_fall -min 160 -add_delay $rxb_lanes

# core_clk ports, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# host stream, north
set host_inputs [get_ports {host_in_valid host_in_data* host_in_last host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data* host_out_last}]
set_input_delay {*}$outside -max 533 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 485 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# merged output, east
set east_outputs [get_ports {out_valid out_data* out_first out_last out_len* out_seq* out_gap}]
set_input_delay {*}$outside -max 388 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 388 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# scan ports
# scan_in holds still and scan_out is not read in this mode; each chain's ports are timed to the clock of its
# own tree, a quarter period each way from its mean clock arrival, so that no endpoint is left open. Chains 46
# and 47 hold the rx trees.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 46} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 240 [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max 240 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
set rxa_tree [at_mean_arrival rxclk_a]
set_input_delay {*}$rxa_tree -max 320 [get_ports {scan_in[46]}]
set_input_delay {*}$rxa_tree -min 0 [get_ports {scan_in[46]}]
set_output_delay {*}$rxa_tree -max 320 [get_ports {scan_out[46]}]
set_output_delay {*}$rxa_tree -min 0 [get_ports {scan_out[46]}]
set rxb_tree [at_mean_arrival rxclk_b]
set_input_delay {*}$rxb_tree -max 320 [get_ports {scan_in[47]}]
set_input_delay {*}$rxb_tree -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$rxb_tree -max 320 [get_ports {scan_out[47]}]
set_output_delay {*}$rxb_tree -min 0 [get_ports {scan_out[47]}]

# resets
# the reset pins are asynchronous; core_rst_n reaches only the clear of the reset synchronizers, and each
# rx reset pin only the first stage of its two synchronizers, into core_clk and into its own rx clock
set reset_ports [get_ports {core_rst_n rxa_rst_n rxb_rst_n}]
# bounded to one core period, so that assertion reaches every synchronizer within a cycle
set_max_delay 853.333 -ignore_clock_latency -from $reset_ports
# no hold check, since the synchronizers release the reset on their own clock
set_false_path -hold -from $reset_ports

# rx fifo crossings
# the gray pointers cross through two-flop synchronizers, and an entry is read only after the synchronized
# write pointer has passed it; each path is bounded to one core period and its hold is not checked
foreach port {a b} {
    set fifo u_rx_fifo_$port
    set write_pointer [get_cells $fifo.wr_gray*]
    set read_pointer [get_cells $fifo.rd_gray*]
    set entries [get_cells $fifo.entry*]
    # write pointer into the core, at most one core period apart between bits
    set_max_delay 853.333 -ignore_clock_latency -from $write_pointer -to [get_cells $fifo.u_wr_gray_sync.meta*]
    # write pointer synchronizer, released by its second stage
    set_false_path -hold -from $write_pointer -to [get_cells $fifo.u_wr_gray_sync.meta*]
    # read pointer back to the rx side, at most one core period apart between bits
    set_max_delay 853.333 -ignore_clock_latency -from $read_pointer -to [get_cells $fifo.u_rd_gray_sync.meta*]
    # read pointer synchronizer, released by its second stage
    set_false_path -hold -from $read_pointer -to [get_cells $fifo.u_rd_gray_sync.meta*]
    # entries settle within a core period, well before the synchronized pointer lets them be read
    set_max_delay 853.333 -ignore_clock_latency -from $entries -to [get_cells $fifo.rd_data*]
    # entries hold still while they are read, so no hold check
    set_false_path -hold -from $entries -to [get_cells $fifo.rd_data*]
}
