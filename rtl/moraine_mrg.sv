module moraine_mrg #(
  parameter int N_FILTER = 16
) (
  input  logic        core_clk,
  input  logic        rxclk_a,
  input  logic        rxclk_b,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        rxa_rst_n,
  input  logic        rxb_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [47:0] scan_in,
  output logic [47:0] scan_out,

  input  logic [17:0] rxa_lane,
  input  logic [17:0] rxb_lane,

  input  logic        host_in_valid,
  input  logic [63:0] host_in_data,
  input  logic        host_in_last,
  output logic        host_in_ready,
  output logic        host_out_valid,
  output logic [63:0] host_out_data,
  output logic        host_out_last,
  input  logic        host_out_ready,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic [6:0]  out_len,
  output logic [63:0] out_seq,
  output logic        out_gap,
  input  logic        out_ready
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clock roots
  logic clk;
  logic rxa_clk;
  logic rxb_clk;

  clock_mux u_clock_mux_core (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  clock_mux u_clock_mux_rxa (
    .clk_func  (rxclk_a),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rxa_clk)
  );

  clock_mux u_clock_mux_rxb (
    .clk_func  (rxclk_b),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rxb_clk)
  );

  // resets
  // only the core reset is asserted at once, in domains whose every control register it clears; an rx
  // reset acts while the logic around it runs, so it asserts and releases on clock edges, in core_clk
  // through a synchronizer that also holds a pulse shorter than a cycle
  logic rst_n;
  logic rxa_core_rst_n;
  logic rxb_core_rst_n;
  logic rxa_rst_rx_n;
  logic rxb_rst_rx_n;
  logic rxa_rst_core_n;
  logic rxb_rst_core_n;
  logic port_a_rst_n;
  logic port_b_rst_n;

  reset_sync u_reset_sync_core (
    .clk         (clk),
    .rst_async_n (core_rst_n),
    .rst_n       (rst_n)
  );

  reset_sync u_reset_sync_rxa (
    .clk         (rxa_clk),
    .rst_async_n (core_rst_n),
    .rst_n       (rxa_core_rst_n)
  );

  reset_sync u_reset_sync_rxb (
    .clk         (rxb_clk),
    .rst_async_n (core_rst_n),
    .rst_n       (rxb_core_rst_n)
  );

  sync_2ff u_sync_rxa_rst_rx (
    .clk   (rxa_clk),
    .rst_n (rxa_core_rst_n),
    .d     (rxa_rst_n),
    .q     (rxa_rst_rx_n)
  );

  sync_2ff u_sync_rxb_rst_rx (
    .clk   (rxb_clk),
    .rst_n (rxb_core_rst_n),
    .d     (rxb_rst_n),
    .q     (rxb_rst_rx_n)
  );

  reset_edge_sync u_reset_sync_rxa_core (
    .clk         (clk),
    .rst_async_n (rxa_rst_n),
    .rst_n       (rst_n),
    .rst_sync_n  (rxa_rst_core_n)
  );

  reset_edge_sync u_reset_sync_rxb_core (
    .clk         (clk),
    .rst_async_n (rxb_rst_n),
    .rst_n       (rst_n),
    .rst_sync_n  (rxb_rst_core_n)
  );

  assign port_a_rst_n = rst_n & rxa_rst_core_n;
  assign port_b_rst_n = rst_n & rxb_rst_core_n;

  // register bus
  logic        reg_wr;
  logic        reg_rd;
  logic [15:0] reg_addr;
  logic [63:0] reg_wdata;
  logic [63:0] reg_rdata;
  logic        reg_ack;
  logic [63:0] filter_rdata;
  logic        filter_ack;
  logic [63:0] session_rdata;
  logic        session_ack;
  logic [63:0] reassembly_rdata;
  logic        reassembly_ack;
  logic [63:0] window_rdata;
  logic        window_ack;
  logic [63:0] output_rdata;
  logic        output_ack;

  assign reg_rdata = filter_rdata | session_rdata | reassembly_rdata | window_rdata | output_rdata;
  assign reg_ack = filter_ack | session_ack | reassembly_ack | window_ack | output_ack;

  // port A front end
  logic [35:0] rxa_column;
  logic        rxa_col_valid;
  logic [36:0] rxa_col_data;
  logic        rxa_col_ready;
  logic        rxa_frm_valid;
  logic [31:0] rxa_frm_data;
  logic [3:0]  rxa_frm_keep;
  logic        rxa_frm_sop;
  logic        rxa_frm_eop;
  logic        rxa_frm_good;
  logic        rxa_frm_ready;
  logic        rxa_stat_frame;
  logic        rxa_stat_bad_fcs;
  logic        rxa_stat_error;
  logic        rxa_stat_other;

  rx_capture u_rx_capture_a (
    .clk    (rxa_clk),
    .lane   (rxa_lane),
    .column (rxa_column)
  );

  rx_fifo u_rx_fifo_a (
    .wr_clk        (rxa_clk),
    .wr_rst_n      (rxa_core_rst_n),
    .wr_port_rst_n (rxa_rst_rx_n),
    .wr_column     (rxa_column),
    .rd_clk        (clk),
    .rd_rst_n      (rst_n),
    .rd_port_rst_n (port_a_rst_n),
    .rd_valid      (rxa_col_valid),
    .rd_data       (rxa_col_data),
    .rd_ready      (rxa_col_ready)
  );

  rx_frame u_rx_frame_a (
    .clk          (clk),
    .rst_n        (port_a_rst_n),
    .col_valid    (rxa_col_valid),
    .col_data     (rxa_col_data),
    .col_ready    (rxa_col_ready),
    .frm_valid    (rxa_frm_valid),
    .frm_data     (rxa_frm_data),
    .frm_keep     (rxa_frm_keep),
    .frm_sop      (rxa_frm_sop),
    .frm_eop      (rxa_frm_eop),
    .frm_good     (rxa_frm_good),
    .frm_ready    (rxa_frm_ready),
    .stat_frame   (rxa_stat_frame),
    .stat_bad_fcs (rxa_stat_bad_fcs),
    .stat_error   (rxa_stat_error)
  );

  // port B front end
  logic [35:0] rxb_column;
  logic        rxb_col_valid;
  logic [36:0] rxb_col_data;
  logic        rxb_col_ready;
  logic        rxb_frm_valid;
  logic [31:0] rxb_frm_data;
  logic [3:0]  rxb_frm_keep;
  logic        rxb_frm_sop;
  logic        rxb_frm_eop;
  logic        rxb_frm_good;
  logic        rxb_frm_ready;
  logic        rxb_stat_frame;
  logic        rxb_stat_bad_fcs;
  logic        rxb_stat_error;
  logic        rxb_stat_other;

  rx_capture u_rx_capture_b (
    .clk    (rxb_clk),
    .lane   (rxb_lane),
    .column (rxb_column)
  );

  rx_fifo u_rx_fifo_b (
    .wr_clk        (rxb_clk),
    .wr_rst_n      (rxb_core_rst_n),
    .wr_port_rst_n (rxb_rst_rx_n),
    .wr_column     (rxb_column),
    .rd_clk        (clk),
    .rd_rst_n      (rst_n),
    .rd_port_rst_n (port_b_rst_n),
    .rd_valid      (rxb_col_valid),
    .rd_data       (rxb_col_data),
    .rd_ready      (rxb_col_ready)
  );

  rx_frame u_rx_frame_b (
    .clk          (clk),
    .rst_n        (port_b_rst_n),
    .col_valid    (rxb_col_valid),
    .col_data     (rxb_col_data),
    .col_ready    (rxb_col_ready),
    .frm_valid    (rxb_frm_valid),
    .frm_data     (rxb_frm_data),
    .frm_keep     (rxb_frm_keep),
    .frm_sop      (rxb_frm_sop),
    .frm_eop      (rxb_frm_eop),
    .frm_good     (rxb_frm_good),
    .frm_ready    (rxb_frm_ready),
    .stat_frame   (rxb_stat_frame),
    .stat_bad_fcs (rxb_stat_bad_fcs),
    .stat_error   (rxb_stat_error)
  );

  // header decode and table lookups
  // a disabled port or disabled replay makes its lookups miss
  logic [2:0]  control;
  logic        flt_a_taken;
  logic        flt_b_taken;
  logic        ses_a_taken;
  logic        ses_b_taken;

  assign flt_a_taken = flt_a_hit & control[0];
  assign flt_b_taken = flt_b_hit & control[1];
  assign ses_a_taken = ses_a_hit & control[0] & control[2];
  assign ses_b_taken = ses_b_hit & control[1] & control[2];

  logic        flt_a_req;
  logic [31:0] flt_a_group;
  logic [15:0] flt_a_port;
  logic        flt_a_hit;
  logic        flt_b_req;
  logic [31:0] flt_b_group;
  logic [15:0] flt_b_port;
  logic        flt_b_hit;
  logic        ses_a_req;
  logic [31:0] ses_a_server_ip;
  logic [31:0] ses_a_client_ip;
  logic [15:0] ses_a_server_port;
  logic [15:0] ses_a_client_port;
  logic        ses_a_hit;
  logic [2:0]  ses_a_id;
  logic        ses_b_req;
  logic [31:0] ses_b_server_ip;
  logic [31:0] ses_b_client_ip;
  logic [15:0] ses_b_server_port;
  logic [15:0] ses_b_client_port;
  logic        ses_b_hit;
  logic [2:0]  ses_b_id;

  logic        mca_valid;
  logic [31:0] mca_data;
  logic [3:0]  mca_keep;
  logic        mca_sop;
  logic        mca_eop;
  logic        mca_good;
  logic        mca_ready;
  logic        mcb_valid;
  logic [31:0] mcb_data;
  logic [3:0]  mcb_keep;
  logic        mcb_sop;
  logic        mcb_eop;
  logic        mcb_good;
  logic        mcb_ready;
  logic        tca_valid;
  logic [31:0] tca_data;
  logic [3:0]  tca_keep;
  logic        tca_sop;
  logic        tca_eop;
  logic        tca_good;
  logic [2:0]  tca_session;
  logic [31:0] tca_seq;
  logic        tca_ready;
  logic        tcb_valid;
  logic [31:0] tcb_data;
  logic [3:0]  tcb_keep;
  logic        tcb_sop;
  logic        tcb_eop;
  logic        tcb_good;
  logic [2:0]  tcb_session;
  logic [31:0] tcb_seq;
  logic        tcb_ready;

  hdr_decode #(
    .LINE (1'b0)
  ) u_hdr_decode_a (
    .clk             (clk),
    .rst_n           (port_a_rst_n),
    .frm_valid       (rxa_frm_valid),
    .frm_data        (rxa_frm_data),
    .frm_keep        (rxa_frm_keep),
    .frm_sop         (rxa_frm_sop),
    .frm_eop         (rxa_frm_eop),
    .frm_good        (rxa_frm_good),
    .frm_ready       (rxa_frm_ready),
    .flt_req         (flt_a_req),
    .flt_group       (flt_a_group),
    .flt_port        (flt_a_port),
    .flt_hit         (flt_a_taken),
    .ses_req         (ses_a_req),
    .ses_server_ip   (ses_a_server_ip),
    .ses_client_ip   (ses_a_client_ip),
    .ses_server_port (ses_a_server_port),
    .ses_client_port (ses_a_client_port),
    .ses_hit         (ses_a_taken),
    .ses_id          (ses_a_id),
    .mc_valid        (mca_valid),
    .mc_data         (mca_data),
    .mc_keep         (mca_keep),
    .mc_sop          (mca_sop),
    .mc_eop          (mca_eop),
    .mc_good         (mca_good),
    .mc_ready        (mca_ready),
    .tc_valid        (tca_valid),
    .tc_data         (tca_data),
    .tc_keep         (tca_keep),
    .tc_sop          (tca_sop),
    .tc_eop          (tca_eop),
    .tc_good         (tca_good),
    .tc_session      (tca_session),
    .tc_seq          (tca_seq),
    .tc_ready        (tca_ready),
    .stat_other      (rxa_stat_other)
  );

  hdr_decode #(
    .LINE (1'b1)
  ) u_hdr_decode_b (
    .clk             (clk),
    .rst_n           (port_b_rst_n),
    .frm_valid       (rxb_frm_valid),
    .frm_data        (rxb_frm_data),
    .frm_keep        (rxb_frm_keep),
    .frm_sop         (rxb_frm_sop),
    .frm_eop         (rxb_frm_eop),
    .frm_good        (rxb_frm_good),
    .frm_ready       (rxb_frm_ready),
    .flt_req         (flt_b_req),
    .flt_group       (flt_b_group),
    .flt_port        (flt_b_port),
    .flt_hit         (flt_b_taken),
    .ses_req         (ses_b_req),
    .ses_server_ip   (ses_b_server_ip),
    .ses_client_ip   (ses_b_client_ip),
    .ses_server_port (ses_b_server_port),
    .ses_client_port (ses_b_client_port),
    .ses_hit         (ses_b_taken),
    .ses_id          (ses_b_id),
    .mc_valid        (mcb_valid),
    .mc_data         (mcb_data),
    .mc_keep         (mcb_keep),
    .mc_sop          (mcb_sop),
    .mc_eop          (mcb_eop),
    .mc_good         (mcb_good),
    .mc_ready        (mcb_ready),
    .tc_valid        (tcb_valid),
    .tc_data         (tcb_data),
    .tc_keep         (tcb_keep),
    .tc_sop          (tcb_sop),
    .tc_eop          (tcb_eop),
    .tc_good         (tcb_good),
    .tc_session      (tcb_session),
    .tc_seq          (tcb_seq),
    .tc_ready        (tcb_ready),
    .stat_other      (rxb_stat_other)
  );

  group_filter #(
    .N_FILTER (N_FILTER)
  ) u_group_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .a_req     (flt_a_req),
    .a_group   (flt_a_group),
    .a_port    (flt_a_port),
    .a_hit     (flt_a_hit),
    .b_req     (flt_b_req),
    .b_group   (flt_b_group),
    .b_port    (flt_b_port),
    .b_hit     (flt_b_hit),
    .reg_wr    (reg_wr),
    .reg_rd    (reg_rd),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (filter_rdata),
    .reg_ack   (filter_ack)
  );

  session_table u_session_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .a_req         (ses_a_req),
    .a_server_ip   (ses_a_server_ip),
    .a_client_ip   (ses_a_client_ip),
    .a_server_port (ses_a_server_port),
    .a_client_port (ses_a_client_port),
    .a_hit         (ses_a_hit),
    .a_id          (ses_a_id),
    .b_req         (ses_b_req),
    .b_server_ip   (ses_b_server_ip),
    .b_client_ip   (ses_b_client_ip),
    .b_server_port (ses_b_server_port),
    .b_client_port (ses_b_client_port),
    .b_hit         (ses_b_hit),
    .b_id          (ses_b_id),
    .reg_wr        (reg_wr),
    .reg_rd        (reg_rd),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (session_rdata),
    .reg_ack       (session_ack)
  );

  // multicast reparse
  logic [79:0]  session_name;
  logic         wa_valid;
  logic         wa_ready;
  logic         wa_eof;
  logic         wa_good;
  logic [63:0]  wa_seq;
  logic [6:0]   wa_len;
  logic [511:0] wa_data;
  logic         wa_pass;
  logic         wb_valid;
  logic         wb_ready;
  logic         wb_eof;
  logic         wb_good;
  logic [63:0]  wb_seq;
  logic [6:0]   wb_len;
  logic [511:0] wb_data;
  logic         wb_pass;
  logic         stat_datagram_a;
  logic         stat_datagram_b;
  logic         stat_malformed_a;
  logic         stat_malformed_b;

  mcast_reparser u_mcast_reparser (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lane_a_rst_n     (port_a_rst_n),
    .lane_b_rst_n     (port_b_rst_n),
    .session_name     (session_name),
    .a_valid          (mca_valid),
    .a_data           (mca_data),
    .a_keep           (mca_keep),
    .a_sop            (mca_sop),
    .a_eop            (mca_eop),
    .a_good           (mca_good),
    .a_ready          (mca_ready),
    .b_valid          (mcb_valid),
    .b_data           (mcb_data),
    .b_keep           (mcb_keep),
    .b_sop            (mcb_sop),
    .b_eop            (mcb_eop),
    .b_good           (mcb_good),
    .b_ready          (mcb_ready),
    .wa_valid         (wa_valid),
    .wa_ready         (wa_ready),
    .wa_eof           (wa_eof),
    .wa_good          (wa_good),
    .wa_seq           (wa_seq),
    .wa_len           (wa_len),
    .wa_data          (wa_data),
    .wa_pass          (wa_pass),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_eof           (wb_eof),
    .wb_good          (wb_good),
    .wb_seq           (wb_seq),
    .wb_len           (wb_len),
    .wb_data          (wb_data),
    .wb_pass          (wb_pass),
    .stat_datagram_a  (stat_datagram_a),
    .stat_datagram_b  (stat_datagram_b),
    .stat_malformed_a (stat_malformed_a),
    .stat_malformed_b (stat_malformed_b)
  );

  // tcp reassembly and replay reparse
  logic [31:0]  expected [8];
  logic [31:0]  base [8];
  logic [7:0]   session_restart;
  logic [7:0]   parse_error;
  logic         ring_rd_req;
  logic [2:0]   ring_rd_session;
  logic [7:0]   ring_rd_addr;
  logic         ring_rd_grant;
  logic [63:0]  ring_rd_data;
  logic         wr_valid;
  logic         wr_ready;
  logic [63:0]  wr_seq;
  logic [6:0]   wr_len;
  logic [511:0] wr_data;
  logic         tcp_evt_valid;
  logic [7:0]   tcp_evt_type;
  logic [31:0]  tcp_evt_info;
  logic [63:0]  tcp_evt_seq;
  logic         replay_evt_valid;
  logic [7:0]   replay_evt_type;
  logic [31:0]  replay_evt_info;
  logic [63:0]  replay_evt_seq;
  logic         stat_segment;
  logic         stat_dropped;
  logic         stat_message;

  tcp_reassembly u_tcp_reassembly (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .a_valid         (tca_valid),
    .a_data          (tca_data),
    .a_keep          (tca_keep),
    .a_sop           (tca_sop),
    .a_eop           (tca_eop),
    .a_good          (tca_good),
    .a_session       (tca_session),
    .a_seq           (tca_seq),
    .a_ready         (tca_ready),
    .b_valid         (tcb_valid),
    .b_data          (tcb_data),
    .b_keep          (tcb_keep),
    .b_sop           (tcb_sop),
    .b_eop           (tcb_eop),
    .b_good          (tcb_good),
    .b_session       (tcb_session),
    .b_seq           (tcb_seq),
    .b_ready         (tcb_ready),
    .expected        (expected),
    .base            (base),
    .session_restart (session_restart),
    .parse_error     (parse_error),
    .rd_req          (ring_rd_req),
    .rd_session      (ring_rd_session),
    .rd_addr         (ring_rd_addr),
    .rd_grant        (ring_rd_grant),
    .rd_data         (ring_rd_data),
    .evt_valid       (tcp_evt_valid),
    .evt_type        (tcp_evt_type),
    .evt_info        (tcp_evt_info),
    .evt_seq         (tcp_evt_seq),
    .stat_segment    (stat_segment),
    .stat_dropped    (stat_dropped),
    .reg_wr          (reg_wr),
    .reg_rd          (reg_rd),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reassembly_rdata),
    .reg_ack         (reassembly_ack)
  );

  replay_reparser u_replay_reparser (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .session_name    (session_name),
    .expected        (expected),
    .session_restart (session_restart),
    .base            (base),
    .parse_error     (parse_error),
    .rd_req          (ring_rd_req),
    .rd_session      (ring_rd_session),
    .rd_addr         (ring_rd_addr),
    .rd_grant        (ring_rd_grant),
    .rd_data         (ring_rd_data),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_seq          (wr_seq),
    .wr_len          (wr_len),
    .wr_data         (wr_data),
    .evt_valid       (replay_evt_valid),
    .evt_type        (replay_evt_type),
    .evt_info        (replay_evt_info),
    .evt_seq         (replay_evt_seq),
    .stat_message    (stat_message)
  );

  // merge window
  logic         dr_valid;
  logic         dr_gap;
  logic [63:0]  dr_seq;
  logic [6:0]   dr_len;
  logic [1:0]   dr_src;
  logic [22:0]  dr_arrival;
  logic [511:0] dr_data;
  logic         dr_free;
  logic [22:0]  now;
  logic         resync;
  logic         window_evt_valid;
  logic [7:0]   window_evt_type;
  logic [31:0]  window_evt_info;
  logic [63:0]  window_evt_seq;
  logic         stat_accepted;
  logic         stat_duplicate;
  logic         stat_late;
  logic         stat_beyond;
  logic         stat_gap;
  logic         stat_cancel_loss;
  logic         stat_shadow;
  logic         stat_delivered;

  merge_window u_merge_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lane_a_rst_n     (port_a_rst_n),
    .lane_b_rst_n     (port_b_rst_n),
    .ra_valid         (wa_valid),
    .ra_ready         (wa_ready),
    .ra_eof           (wa_eof),
    .ra_good          (wa_good),
    .ra_seq           (wa_seq),
    .ra_len           (wa_len),
    .ra_data          (wa_data),
    .ra_pass          (wa_pass),
    .rb_valid         (wb_valid),
    .rb_ready         (wb_ready),
    .rb_eof           (wb_eof),
    .rb_good          (wb_good),
    .rb_seq           (wb_seq),
    .rb_len           (wb_len),
    .rb_data          (wb_data),
    .rb_pass          (wb_pass),
    .rr_valid         (wr_valid),
    .rr_ready         (wr_ready),
    .rr_seq           (wr_seq),
    .rr_len           (wr_len),
    .rr_data          (wr_data),
    .dr_valid         (dr_valid),
    .dr_gap           (dr_gap),
    .dr_seq           (dr_seq),
    .dr_len           (dr_len),
    .dr_src           (dr_src),
    .dr_arrival       (dr_arrival),
    .dr_data          (dr_data),
    .dr_free          (dr_free),
    .now              (now),
    .resync           (resync),
    .evt_valid        (window_evt_valid),
    .evt_type         (window_evt_type),
    .evt_info         (window_evt_info),
    .evt_seq          (window_evt_seq),
    .stat_accepted    (stat_accepted),
    .stat_duplicate   (stat_duplicate),
    .stat_late        (stat_late),
    .stat_beyond      (stat_beyond),
    .stat_gap         (stat_gap),
    .stat_cancel_loss (stat_cancel_loss),
    .stat_shadow      (stat_shadow),
    .reg_wr           (reg_wr),
    .reg_rd           (reg_rd),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (window_rdata),
    .reg_ack          (window_ack)
  );

  out_stage u_out_stage (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dr_valid       (dr_valid),
    .dr_gap         (dr_gap),
    .dr_seq         (dr_seq),
    .dr_len         (dr_len),
    .dr_src         (dr_src),
    .dr_arrival     (dr_arrival),
    .dr_data        (dr_data),
    .dr_free        (dr_free),
    .now            (now),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_len        (out_len),
    .out_seq        (out_seq),
    .out_gap        (out_gap),
    .out_ready      (out_ready),
    .stat_delivered (stat_delivered),
    .reg_wr         (reg_wr),
    .reg_rd         (reg_rd),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (output_rdata),
    .reg_ack        (output_ack)
  );

  // host interface, counters and events
  logic [2:0]  evt_valid;
  logic [7:0]  evt_type [3];
  logic [31:0] evt_info [3];
  logic [63:0] evt_seq [3];
  logic [1:0]  cnt_inc [22];

  assign evt_valid = {replay_evt_valid, tcp_evt_valid, window_evt_valid};
  assign evt_type[0] = window_evt_type;
  assign evt_type[1] = tcp_evt_type;
  assign evt_type[2] = replay_evt_type;
  assign evt_info[0] = window_evt_info;
  assign evt_info[1] = tcp_evt_info;
  assign evt_info[2] = replay_evt_info;
  assign evt_seq[0] = window_evt_seq;
  assign evt_seq[1] = tcp_evt_seq;
  assign evt_seq[2] = replay_evt_seq;

  assign cnt_inc[0] = {1'b0, rxa_stat_frame};
  assign cnt_inc[1] = {1'b0, rxa_stat_bad_fcs};
  assign cnt_inc[2] = {1'b0, rxa_stat_error};
  assign cnt_inc[3] = {1'b0, rxa_stat_other};
  assign cnt_inc[4] = {1'b0, rxb_stat_frame};
  assign cnt_inc[5] = {1'b0, rxb_stat_bad_fcs};
  assign cnt_inc[6] = {1'b0, rxb_stat_error};
  assign cnt_inc[7] = {1'b0, rxb_stat_other};
  assign cnt_inc[8] = {1'b0, stat_datagram_a} + {1'b0, stat_datagram_b};
  assign cnt_inc[9] = {1'b0, stat_malformed_a} + {1'b0, stat_malformed_b};
  assign cnt_inc[10] = {1'b0, stat_accepted};
  assign cnt_inc[11] = {1'b0, stat_duplicate};
  assign cnt_inc[12] = {1'b0, stat_late};
  assign cnt_inc[13] = {1'b0, stat_beyond};
  assign cnt_inc[14] = {1'b0, stat_delivered};
  assign cnt_inc[15] = {1'b0, stat_gap};
  assign cnt_inc[16] = {1'b0, stat_segment};
  assign cnt_inc[17] = {1'b0, stat_dropped};
  assign cnt_inc[18] = {1'b0, stat_message};
  assign cnt_inc[19] = {1'b0, stat_cancel_loss};
  assign cnt_inc[20] = 2'd0;
  assign cnt_inc[21] = {1'b0, stat_shadow};

  host_if #(
    .N_FILTER (N_FILTER)
  ) u_host_if (
    .clk             (clk),
    .rst_n           (rst_n),
    .host_in_valid   (host_in_valid),
    .host_in_data    (host_in_data),
    .host_in_last    (host_in_last),
    .host_in_ready   (host_in_ready),
    .host_out_valid  (host_out_valid),
    .host_out_data   (host_out_data),
    .host_out_last   (host_out_last),
    .host_out_ready  (host_out_ready),
    .reg_wr          (reg_wr),
    .reg_rd          (reg_rd),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .session_name    (session_name),
    .control         (control),
    .resync          (resync),
    .port_a_in_reset (~port_a_rst_n),
    .port_b_in_reset (~port_b_rst_n),
    .evt_valid       (evt_valid),
    .evt_type        (evt_type),
    .evt_info        (evt_info),
    .evt_seq         (evt_seq),
    .cnt_inc         (cnt_inc)
  );

endmodule
