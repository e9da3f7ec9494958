{
  "top": "moraine_mrg",
  "files": [
    "build/release-1.2/src/rtl/clock_mux.sv",
    "build/release-1.2/src/rtl/clock_gate.sv",
    "build/release-1.2/src/rtl/sync_2ff.sv",
    "build/release-1.2/src/rtl/reset_sync.sv",
    "build/release-1.2/src/rtl/sram_256x64.sv",
    "build/release-1.2/src/rtl/sram_256x32.sv",
    "build/release-1.2/src/rtl/rx_capture.sv",
    "build/release-1.2/src/rtl/rx_fifo.sv",
    "build/release-1.2/src/rtl/rx_frame.sv",
    "build/release-1.2/src/rtl/hdr_decode.sv",
    "build/release-1.2/src/rtl/group_filter.sv",
    "build/release-1.2/src/rtl/session_table.sv",
    "build/release-1.2/src/rtl/lane_buffer.sv",
    "build/release-1.2/src/rtl/mcast_lane.sv",
    "build/release-1.2/src/rtl/mcast_reparser.sv",
    "build/release-1.2/src/rtl/replay_reparser.sv",
    "build/release-1.2/src/rtl/tcp_reassembly.sv",
    "build/release-1.2/src/rtl/merge_window.sv",
    "build/release-1.2/src/rtl/out_stage.sv",
    "build/release-1.2/src/rtl/host_if.sv",
    "build/release-1.2/src/rtl/moraine_mrg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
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
      "build/release-1.2/src/model/mrg_model_pkg.sv",
      "build/release-1.2/src/tb/mrg_bench_if.sv",
      "build/release-1.2/src/tb/mrg_bench_pkg.sv",
      "build/release-1.2/src/tb/mrg_env_pkg.sv",
      "build/release-1.2/src/tb/tb_moraine_mrg.sv"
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
  "model": "build/release-1.2/src/model/mrg_model_pkg.sv",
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
