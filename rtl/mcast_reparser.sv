module mcast_reparser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lane_a_rst_n,
  input  logic         lane_b_rst_n,
  input  logic [79:0]  session_name,

  input  logic         a_valid,
  input  logic [31:0]  a_data,
  input  logic [3:0]   a_keep,
  input  logic         a_sop,
  input  logic         a_eop,
  input  logic         a_good,
  output logic         a_ready,

  input  logic         b_valid,
  input  logic [31:0]  b_data,
  input  logic [3:0]   b_keep,
  input  logic         b_sop,
  input  logic         b_eop,
  input  logic         b_good,
  output logic         b_ready,

  output logic         wa_valid,
  input  logic         wa_ready,
  output logic         wa_eof,
  output logic         wa_good,
  output logic [63:0]  wa_seq,
  output logic [6:0]   wa_len,
  output logic [511:0] wa_data,
  output logic         wa_pass,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic         wb_eof,
  output logic         wb_good,
  output logic [63:0]  wb_seq,
  output logic [6:0]   wb_len,
  output logic [511:0] wb_data,
  output logic         wb_pass,

  output logic         stat_datagram_a,
  output logic         stat_datagram_b,
  output logic         stat_malformed_a,
  output logic         stat_malformed_b
);

  logic lane_a_clear_n;
  logic lane_b_clear_n;

  assign lane_a_clear_n = rst_n & lane_a_rst_n;
  assign lane_b_clear_n = rst_n & lane_b_rst_n;

  // lane buffers
  logic        buf_a_valid;
  logic [31:0] buf_a_data;
  logic [3:0]  buf_a_keep;
  logic        buf_a_sop;
  logic        buf_a_eop;
  logic        buf_a_good;
  logic        buf_a_ready;
  logic        buf_a_result_valid;
  logic        buf_a_result_good;

  lane_buffer u_buffer_a (
    .clk          (clk),
    .rst_n        (lane_a_clear_n),
    .scan_en      (scan_en),
    .in_valid     (a_valid),
    .in_data      (a_data),
    .in_keep      (a_keep),
    .in_sop       (a_sop),
    .in_eop       (a_eop),
    .in_good      (a_good),
    .in_ready     (a_ready),
    .out_valid    (buf_a_valid),
    .out_data     (buf_a_data),
    .out_keep     (buf_a_keep),
    .out_sop      (buf_a_sop),
    .out_eop      (buf_a_eop),
    .out_good     (buf_a_good),
    .out_ready    (buf_a_ready),
    .result_valid (buf_a_result_valid),
    .result_good  (buf_a_result_good)
  );

  logic        buf_b_valid;
  logic [31:0] buf_b_data;
  logic [3:0]  buf_b_keep;
  logic        buf_b_sop;
  logic        buf_b_eop;
  logic        buf_b_good;
  logic        buf_b_ready;
  logic        buf_b_result_valid;
  logic        buf_b_result_good;

  lane_buffer u_buffer_b (
    .clk          (clk),
    .rst_n        (lane_b_clear_n),
    .scan_en      (scan_en),
    .in_valid     (b_valid),
    .in_data      (b_data),
    .in_keep      (b_keep),
    .in_sop       (b_sop),
    .in_eop       (b_eop),
    .in_good      (b_good),
    .in_ready     (b_ready),
    .out_valid    (buf_b_valid),
    .out_data     (buf_b_data),
    .out_keep     (buf_b_keep),
    .out_sop      (buf_b_sop),
    .out_eop      (buf_b_eop),
    .out_good     (buf_b_good),
    .out_ready    (buf_b_ready),
    .result_valid (buf_b_result_valid),
    .result_good  (buf_b_result_good)
  );

  mcast_lane u_lane_a (
    .clk            (clk),
    .rst_n          (lane_a_clear_n),
    .scan_en        (scan_en),
    .session_name   (session_name),
    .in_valid       (buf_a_valid),
    .in_data        (buf_a_data),
    .in_keep        (buf_a_keep),
    .in_sop         (buf_a_sop),
    .in_eop         (buf_a_eop),
    .in_good        (buf_a_good),
    .in_ready       (buf_a_ready),
    .result_valid   (buf_a_result_valid),
    .result_good    (buf_a_result_good),
    .out_valid      (wa_valid),
    .out_ready      (wa_ready),
    .out_eof        (wa_eof),
    .out_good       (wa_good),
    .out_seq        (wa_seq),
    .out_len        (wa_len),
    .out_data       (wa_data),
    .out_pass       (wa_pass),
    .stat_datagram  (stat_datagram_a),
    .stat_malformed (stat_malformed_a)
  );

  mcast_lane u_lane_b (
    .clk            (clk),
    .rst_n          (lane_b_clear_n),
    .scan_en        (scan_en),
    .session_name   (session_name),
    .in_valid       (buf_b_valid),
    .in_data        (buf_b_data),
    .in_keep        (buf_b_keep),
    .in_sop         (buf_b_sop),
    .in_eop         (buf_b_eop),
    .in_good        (buf_b_good),
    .in_ready       (buf_b_ready),
    .result_valid   (buf_b_result_valid),
    .result_good    (buf_b_result_good),
    .out_valid      (wb_valid),
    .out_ready      (wb_ready),
    .out_eof        (wb_eof),
    .out_good       (wb_good),
    .out_seq        (wb_seq),
    .out_len        (wb_len),
    .out_data       (wb_data),
    .out_pass       (wb_pass),
    .stat_datagram  (stat_datagram_b),
    .stat_malformed (stat_malformed_b)
  );

endmodule
