`timescale 1ns / 1ps

// request and grant of the window's three ports, with each lane's port reset
interface replay_wait_probe_if;

  logic lane_valid[2];
  logic lane_ready[2];
  logic lane_eof[2];
  logic [63:0] lane_seq[2];
  logic lane_rst_n[2];
  logic replay_valid;
  logic replay_ready;
  logic [63:0] replay_seq;

endinterface
