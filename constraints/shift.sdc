# clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# the clock muxes pass scan_clk to every tree
set_case_analysis 1 [get_ports scan_mode]
# the scan flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]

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

# ports, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan ports, a quarter of the test period each way
set_input_delay {*}$outside -max 2500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports
# the flops behind them shift too, so they are timed on the same terms as the scan ports
set data_inputs [get_ports {rxa_lane* rxb_lane* host_in_valid host_in_data* host_in_last host_out_ready out_ready}]
set data_outputs [get_ports {host_in_ready host_out_valid host_out_data* host_out_last out_valid out_data* out_first \
    out_last out_len* out_seq* out_gap}]
set_input_delay {*}$outside -max 2500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2500 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# resets
# the tester holds every reset released while it shifts
set_case_analysis 1 [get_ports {core_rst_n rxa_rst_n rxb_rst_n}]
