`timescale 1ns / 1ps

module further_tb;

  import further_pkg::*;

  mrg_bench_if bus ();
  further_probe_if probe ();

  // every design input is copied from the interface by a process of its own, because writes
  // through a virtual interface do not reach the clock muxes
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
  logic [17:0] rxa_lane;
  logic [17:0] rxb_lane;
  logic host_in_valid;
  logic [63:0] host_in_data;
  logic host_in_last;
  logic host_out_ready;
  logic out_ready;

  initial forever begin
    rxclk_a = bus.rxclk_a;
    @(bus.rxclk_a);
  end

  initial forever begin
    rxclk_b = bus.rxclk_b;
    @(bus.rxclk_b);
  end

  initial forever begin
    scan_clk = bus.scan_clk;
    @(bus.scan_clk);
  end

  initial forever begin
    core_rst_n = bus.core_rst_n;
    @(bus.core_rst_n);
  end

  initial forever begin
    rxa_rst_n = bus.rxa_rst_n;
    @(bus.rxa_rst_n);
  end

  initial forever begin
    rxb_rst_n = bus.rxb_rst_n;
    @(bus.rxb_rst_n);
  end

  initial forever begin
    scan_mode = bus.scan_mode;
    @(bus.scan_mode);
  end

  initial forever begin
    scan_en = bus.scan_en;
    @(bus.scan_en);
  end

  initial forever begin
    scan_in = bus.scan_in;
    @(bus.scan_in);
  end

  initial forever begin
    rxa_lane = bus.rxa_lane;
    @(bus.rxa_lane);
  end

  initial forever begin
    rxb_lane = bus.rxb_lane;
    @(bus.rxb_lane);
  end

  initial forever begin
    host_in_valid = bus.host_in_valid;
    @(bus.host_in_valid);
  end

  initial forever begin
    host_in_data = bus.host_in_data;
    @(bus.host_in_data);
  end

  initial forever begin
    host_in_last = bus.host_in_last;
    @(bus.host_in_last);
  end

  initial forever begin
    host_out_ready = bus.host_out_ready;
    @(bus.host_out_ready);
  end

  initial forever begin
    out_ready = bus.out_ready;
    @(bus.out_ready);
  end

  moraine_mrg dut (
    .core_clk(core_clk),
    .rxclk_a(rxclk_a),
    .rxclk_b(rxclk_b),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .rxa_rst_n(rxa_rst_n),
    .rxb_rst_n(rxb_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(bus.scan_out),
    .rxa_lane(rxa_lane),
    .rxb_lane(rxb_lane),
    .host_in_valid(host_in_valid),
    .host_in_last(host_in_last),
    .host_in_data(host_in_data),
    .host_in_ready(bus.host_in_ready),
    .host_out_valid(bus.host_out_valid),
    .host_out_last(bus.host_out_last),
    .host_out_data(bus.host_out_data),
    .host_out_ready(host_out_ready),
    .out_valid(bus.out_valid),
    .out_first(bus.out_first),
    .out_last(bus.out_last),
    .out_gap(bus.out_gap),
    .out_data(bus.out_data),
    .out_len(bus.out_len),
    .out_seq(bus.out_seq),
    .out_ready(out_ready)
  );

  // the only names taken from inside the design
`ifdef FURTHER_PROBE
  assign probe.port_a_rst_n = dut.port_a_rst_n;
  assign probe.port_b_rst_n = dut.port_b_rst_n;
  assign probe.rxa_rst_rx_n = dut.rxa_rst_rx_n;
  assign probe.rxb_rst_rx_n = dut.rxb_rst_rx_n;
  assign probe.rxa_core_rst_n = dut.rxa_core_rst_n;
  assign probe.rxb_core_rst_n = dut.rxb_core_rst_n;
  assign probe.token_a = dut.wa_valid & dut.wa_ready & dut.wa_eof;
  assign probe.token_b = dut.wb_valid & dut.wb_ready & dut.wb_eof;
`endif

  further_bench bench;
  real core_half;
  string test_name;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.853333;
    core_half = period / 2.0;
    core_clk = 0;
    bus.core_clk = 0;
    forever begin
      #(core_half);
      core_clk = ~core_clk;
      bus.core_clk = core_clk;
    end
  end

  initial begin
    longint watchdog_ns;
    test_name = "gap_info";
    void'($value$plusargs("test=%s", test_name));
    watchdog_ns = 2000000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    $display("BENCH FAIL watchdog: run %s did not finish within %0d ns", test_name, watchdog_ns);
    $error("watchdog");
    $finish;
  end

  initial begin
    string name;
    name = "gap_info";
    void'($value$plusargs("test=%s", name));
    #0.001;
    bench = new(bus, probe, name, core_half);
`ifdef FURTHER_PROBE
    bench.probed = 1;
`endif
    bench.run_further();
  end

endmodule
