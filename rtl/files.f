rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/reset_edge_sync.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/rx_capture.sv
rtl/rx_fifo.sv
rtl/rx_frame.sv
rtl/hdr_decode.sv
rtl/group_filter.sv
rtl/session_table.sv
rtl/lane_buffer.sv
rtl/mcast_lane.sv
rtl/mcast_reparser.sv
rtl/replay_reparser.sv
rtl/tcp_reassembly.sv
rtl/merge_window.sv
rtl/out_stage.sv
rtl/host_if.sv
rtl/moraine_mrg.sv
