# Moraine-MRG: limits from the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 instances; this is a ceiling of twice that
cells = 100000

# core clock, 25.78125 Gb/s line rate / 25 = 1.03125 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9697
uncertainty_ns = [0.008, 0.030]

# forwarded PCS receive clocks, 781.25 MHz, data on both edges
[[timing.clock]]
name = "rxclk_a"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rxclk_b"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.030]

# test clock, shift only
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PCS lanes, centre-aligned, valid 160 ps either side of each edge at the pins.
# Delays count from the launching (opposite) edge: 640 - 160 late, 160 early.
[[timing.port]]
name = "rxa_lane*"
modes = ["func"]
input_ns = [0.160, 0.480]
both_edges = true
against = "pin"

[[timing.port]]
name = "rxb_lane*"
modes = ["func"]
input_ns = [0.160, 0.480]
both_edges = true
against = "pin"

# host stream to and from DMA, far neighbour
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.485]

# merged output to the strategy engine
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.388]
output_ns = [0.0, 0.388]

[limits]
ir_drop_pct = 2.5

# M8 and M9 carry the top's grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for IR analysis
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x32 = 3.0 }

# throughput: both ports at 25 Gb/s with minimum-size frames, nothing lost
[[goal]]
figure = "bench_rx_lost_frames"
max = 0

# throughput: one 64-bit output word per core cycle while a backlog drains
[[goal]]
figure = "bench_drain_words_per_kcycle"
min = 1000

# first in-order multicast message at the output within 20 core cycles of its frame's last byte at the pins
[[goal]]
figure = "bench_latency_max_cycles"
max = 20

# outline at RTL freeze: die 315.36 x 157.68 um, 2:1, from the 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 49726
