`timescale 1ns / 1ps

interface mrg_bench_if;

  logic core_clk;
  logic rxclk_a;
  logic rxclk_b;
  logic scan_clk;
  logic core_rst_n;
  logic rxa_rst_n;
  logic rxb_rst_n;
  logic scan_mode;
  logic scan_en;
  logic [47:0] scan_in;
  logic [47:0] scan_out;
  logic [17:0] rxa_lane;
  logic [17:0] rxb_lane;
  logic host_in_valid;
  logic host_in_last;
  logic [63:0] host_in_data;
  logic host_in_ready;
  logic host_out_valid;
  logic host_out_last;
  logic [63:0] host_out_data;
  logic host_out_ready;
  logic out_valid;
  logic out_first;
  logic out_last;
  logic out_gap;
  logic [63:0] out_data;
  logic [6:0] out_len;
  logic [63:0] out_seq;
  logic out_ready;

endinterface
