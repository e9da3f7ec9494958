{
  "top": "moraine_mrg",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_edge_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_frame.sv",
    "rtl/hdr_decode.sv",
    "rtl/group_filter.sv",
    "rtl/session_table.sv",
    "rtl/lane_buffer.sv",
    "rtl/mcast_lane.sv",
    "rtl/mcast_reparser.sv",
    "rtl/replay_reparser.sv",
    "rtl/tcp_reassembly.sv",
    "rtl/merge_window.sv",
    "rtl/out_stage.sv",
    "rtl/host_if.sv",
    "rtl/moraine_mrg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    },
    {
      "port": "rxclk_a",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rxclk_b",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rxa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_moraine_mrg",
    "files": [
      "model/mrg_model_pkg.sv",
      "tb/mrg_bench_if.sv",
      "tb/mrg_bench_pkg.sv",
      "tb/mrg_env_pkg.sv",
      "tb/tb_moraine_mrg.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=copies",
      "+test=fcs_error",
      "+test=replay",
      "+test=resets",
      "+test=rx_stop",
      "+test=stalls",
      "+test=gap",
      "+test=outage",
      "+test=malformed +then=far_end",
      "+test=host",
      "+test=latency"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mrg_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
