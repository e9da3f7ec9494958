include = "signoff/moraine_mrg.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/moraine_mrg.v"
def = "build/flow/final/moraine_mrg.def"
gds = "build/flow/final/moraine_mrg.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.v"]

[[crossing]]
scheme = "reset"
from = ["rxa_rst_n", "rxb_rst_n"]
modes = ["func"]
reason = "rx reset pins, each into core_clk through reset_edge_sync, whose first flop the pin clears at once and which holds a pulse of any width, and whose last two assert and release the port's core-domain reset on core_clk edges for at least 9 cycles; and into its own rx clock through a two-flop sync_2ff, which asserts and releases the rx domain's reset on rxclk edges and can miss a pulse shorter than an rxclk cycle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset pin, into core_clk and each rx clock through a two-flop reset_sync, which asserts its output at once and releases it at the second edge after the pin rises; the output clears every control register of its domain on that domain's edges, in an rx domain the port-reset flops through the sync_2ff that it clears"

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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the synthesized flops in the floorplan stage, once the die, rows and macros are made, and the chains are stitched after global placement"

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

# release 2.0, the 1.171875 GHz speed grade (line rate / 22): core_clk at 853.333 ps in func mode
[[goal]]
figure = "period_ns"
max = 0.8534

# workload power at the new clock (release 1.1: 86.1 mW at 1.03125 GHz)
[[goal]]
figure = "power_mw"
max = 122

# routed wire, reported without a bound
[[goal]]
figure = "wire_length_um"

# cell area with spare cells in the same outline (release 1.1: 14,925.4 um2)
[[goal]]
figure = "cell_area_um2"
max = 16400

# the bench again at the 1.03125 GHz grade's period, which a layout that meets 853.333 ps serves too; its first
# +period_ns is the one that the bench reads
[[extra_bench]]
top = "tb_moraine_mrg"
files = ["model/mrg_model_pkg.sv", "tb/mrg_bench_if.sv", "tb/mrg_bench_pkg.sv", "tb/mrg_env_pkg.sv", "tb/tb_moraine_mrg.sv"]
plusargs = [
    "+period_ns=0.9697 +test=workload",
    "+period_ns=0.9697 +test=copies",
    "+period_ns=0.9697 +test=fcs_error",
    "+period_ns=0.9697 +test=replay",
    "+period_ns=0.9697 +test=resets",
    "+period_ns=0.9697 +test=rx_stop",
    "+period_ns=0.9697 +test=stalls",
    "+period_ns=0.9697 +test=gap",
    "+period_ns=0.9697 +test=outage",
    "+period_ns=0.9697 +test=malformed +then=far_end",
    "+period_ns=0.9697 +test=host",
    "+period_ns=0.9697 +test=latency",
]

# release 2.0's replay wait: a far-end replay message behind a late token and replay under long frames on both
# lines, at both periods, with outcomes checked at the ports; tests/replay_wait/run.sh also watches the window's
# ports and runs the lane reset case, which the mutation runs' netlist cannot serve
[[extra_bench]]
top = "replay_wait_tb"
files = ["model/mrg_model_pkg.sv", "tb/mrg_bench_if.sv", "tb/mrg_bench_pkg.sv", "tb/mrg_env_pkg.sv",
    "tests/replay_wait/replay_wait_probe_if.sv", "tests/replay_wait/replay_wait_pkg.sv", "tests/replay_wait/replay_wait_tb.sv"]
plusargs = [
    "+test=far_tail",
    "+test=bound",
    "+period_ns=0.9697 +test=far_tail",
    "+period_ns=0.9697 +test=bound",
]

# the gap event's info, second copies whose frame has passed, replay at line rate, datagrams cut short by
# their frame and rx reset pulses, at both periods and at the block's ports; tests/further/run.sh also
# runs reset_phase and core_release, which watch the design's reset nets
[[extra_bench]]
top = "further_tb"
files = ["model/mrg_model_pkg.sv", "tb/mrg_bench_if.sv", "tb/mrg_bench_pkg.sv", "tb/mrg_env_pkg.sv",
    "tests/further/further_probe_if.sv", "tests/further/further_pkg.sv", "tests/further/further_tb.sv"]
plusargs = [
    "+test=gap_info",
    "+test=second_copy",
    "+test=tcp_stream",
    "+test=short_datagram",
    "+test=reset_pulse",
    "+period_ns=0.9697 +test=gap_info",
    "+period_ns=0.9697 +test=second_copy",
    "+period_ns=0.9697 +test=tcp_stream",
    "+period_ns=0.9697 +test=short_datagram",
    "+period_ns=0.9697 +test=reset_pulse",
]
