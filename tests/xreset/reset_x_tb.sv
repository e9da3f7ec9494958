`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 0.9697ns;
  localparam realtime RX_PERIOD = 1.28ns;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 64;
  localparam logic [35:0] IDLE_COLUMN = {4'hf, 32'h0707_0707};

  logic        core_clk = 1'b0;
  logic        rxclk_a = 1'b0;
  logic        rxclk_b = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        rxa_rst_n = 1'b1;
  logic        rxb_rst_n = 1'b1;
  logic [17:0] rxa_lane = IDLE_COLUMN[17:0];
  logic [17:0] rxb_lane = IDLE_COLUMN[17:0];
  wire  [47:0] scan_out;
  wire         out_valid;
  wire         out_first;
  wire         out_last;
  wire         out_gap;
  wire         host_in_ready;
  wire         host_out_valid;
  wire         host_out_last;
  wire  [63:0] host_out_data;
  wire  [63:0] out_data;
  wire  [6:0]  out_len;
  wire  [63:0] out_seq;

  moraine_mrg dut (
    .core_clk       (core_clk),
    .rxclk_a        (rxclk_a),
    .rxclk_b        (rxclk_b),
    .scan_clk       (1'b0),
    .core_rst_n     (core_rst_n),
    .rxa_rst_n      (rxa_rst_n),
    .rxb_rst_n      (rxb_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .rxa_lane       (rxa_lane),
    .rxb_lane       (rxb_lane),
    .host_in_valid  (1'b0),
    .host_in_data   ('0),
    .host_in_last   (1'b0),
    .host_in_ready  (host_in_ready),
    .host_out_valid (host_out_valid),
    .host_out_data  (host_out_data),
    .host_out_last  (host_out_last),
    .host_out_ready (1'b1),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_len        (out_len),
    .out_seq        (out_seq),
    .out_gap        (out_gap),
    .out_ready      (1'b1)
  );

  // clocks, rxclk_b offset from rxclk_a since the two are asynchronous
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RX_PERIOD / 2) rxclk_a = ~rxclk_a;
  initial begin
    #(RX_PERIOD / 3);
    forever #(RX_PERIOD / 2) rxclk_b = ~rxclk_b;
  end

  // idle columns, each half placed a quarter period ahead of the edge that captures it
  always @(rxclk_a) begin
    #(RX_PERIOD / 4);
    rxa_lane = rxclk_a ? IDLE_COLUMN[35:18] : IDLE_COLUMN[17:0];
  end

  always @(rxclk_b) begin
    #(RX_PERIOD / 4);
    rxb_lane = rxclk_b ? IDLE_COLUMN[35:18] : IDLE_COLUMN[17:0];
  end

  // control outputs, sampled mid-cycle from the release of the first reset on
  string phase = "power-up";
  bit    checking = 1'b0;
  int    unknown [string];
  string first_unknown [string];

  always @(negedge core_clk) begin
    if (checking) begin
      automatic logic [6:0] control = {out_valid, out_first, out_last, out_gap, host_in_ready, host_out_valid,
                                       host_out_last};
      automatic string names [7] = '{"out_valid", "out_first", "out_last", "out_gap", "host_in_ready",
                                     "host_out_valid", "host_out_last"};
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if ($isunknown(control[6 - bit_index])) begin
          if (unknown[phase] == 0) begin
            first_unknown[phase] = $sformatf("%s at %0t", names[bit_index], $realtime);
          end
          unknown[phase]++;
        end
      end
    end
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  string phases [4] = '{"core_rst_n", "rxa_rst_n", "rxb_rst_n", "core_rst_n again"};

  initial begin
    int failed;

    $timeformat(-9, 1, " ns", 0);

    // each reset alone, the first from power-up with every register unknown
    for (int index = 0; index < 4; index++) begin
      phase = phases[index];
      unknown[phase] = 0;
      #(CORE_PERIOD / 5);
      case (index)
        1: rxa_rst_n = 1'b0;
        2: rxb_rst_n = 1'b0;
        default: core_rst_n = 1'b0;
      endcase
      run(RESET_CYCLES);
      #(CORE_PERIOD / 5);
      {core_rst_n, rxa_rst_n, rxb_rst_n} = 3'b111;
      checking = 1'b1;
      run(RUN_CYCLES);
    end

    // report
    failed = 0;
    for (int index = 0; index < 4; index++) begin
      phase = phases[index];
      if (unknown[phase] == 0) begin
        $display("after %s: every control output known", phase);
      end else begin
        failed++;
        $display("after %s: %0d unknown samples, first %s", phase, unknown[phase], first_unknown[phase]);
      end
    end
    $display("reset x: %0d of 4 resets leave every control output known", 4 - failed);
    $finish;
  end

endmodule
