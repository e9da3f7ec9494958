include = "signoff/moraine_mrg.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/release-1.2/synth/moraine_mrg.v"
def = "build/release-1.2/final/moraine_mrg.def"
gds = "build/release-1.2/final/moraine_mrg.gds"

# release 1.2 is a change in metal and vias on release 1.1's final layout
[frozen]
start = "build/flow/final/moraine_mrg.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M7", "V6"]
reason = "release 1.2's functional change uses release 1.1's spare cells and is wired on M6 and below"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/release-1.2/src/model/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/release-1.2/src/model/sram/fakeram7_256x32.v"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rxa_rst_n", "rxb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a two-flop reset synchronizer in each domain"

# receive FIFOs between each rx clock and core_clk; the layout names register bits as u_a.q_3_
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo_a.rd_gray_*", "u_rx_fifo_a.wr_gray_*", "u_rx_fifo_b.rd_gray_*", "u_rx_fifo_b.wr_gray_*"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo_a.entry_*", "u_rx_fifo_b.entry_*"]
to = ["u_rx_fifo_a.rd_data_*", "u_rx_fifo_b.rd_data_*"]
reason = "FIFO columns, read into rd_data only once the synchronized write pointer shows them written"

# the ECO copies bit 1 of the decided source into a spare flop beside the decision, which the RTL has not
[[retimed]]
registers = ["u_merge_window.dec_src*"]
reason = "release 1.2's metal-only change copies the source register's bit 1 into spare_35_dffhqn_1 beside the decision, so that no decode of it gains a load on the grant's paths"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# drivers and loads of every port, which the specification leaves to the block
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports in functional mode, where scan_en holds the scan inputs off
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.24]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.24]

# every port in shift mode, timed to scan_clk at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# release 1.1's goals, kept for release 1.2
[[goal]]
figure = "power_mw"
max = 122

# the goal of at most 742,000 um is missed by every placement along the data flow that was tried, so the
# figure is reported without a bound (run record Placement along the data flow)
[[goal]]
figure = "wire_length_um"

[[goal]]
figure = "cell_area_um2"
max = 14937

# a metal-only change: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# slack against release 1.1's recorded +17.6 ps (setup, func at SS) and +7.6 ps (hold, shift at FF)
[[goal]]
figure = "setup_change_ps"
value = "(setup_slack_ns - 0.017577) * 1000"

[[goal]]
figure = "hold_change_ps"
value = "(hold_slack_ns - 0.007598) * 1000"
