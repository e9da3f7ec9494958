module group_filter #(parameter int N_FILTER = 32) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        a_req,
  input  logic [31:0] a_group,
  input  logic [15:0] a_port,
  output logic        a_hit,
  input  logic        b_req,
  input  logic [31:0] b_group,
  input  logic [15:0] b_port,
  output logic        b_hit,
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [15:0] reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [63:0] reg_rdata,
  output logic        reg_ack
);

  logic                selected;
  logic [N_FILTER-1:0] a_match;
  logic [N_FILTER-1:0] b_match;
  logic [N_FILTER-1:0] a_match_q;
  logic [N_FILTER-1:0] b_match_q;
  logic [63:0]         read_part [N_FILTER];
  logic [63:0]         read_word;

  assign selected = reg_addr[15:8] == 8'h01 && reg_addr[7:0] < 8'(N_FILTER);

  // filter entries
  for (genvar i = 0; i < N_FILTER; i++) begin : entry
    logic        write_hit;
    logic        entry_clk;
    logic        enable;
    logic        line;
    logic [15:0] udp_port;
    logic [31:0] group;

    assign write_hit = reg_wr && reg_addr == 16'h0100 + 16'(i);

    // the gate also opens in reset, because the entry flops use a synchronous reset
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_hit || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        enable   <= 1'b0;
        line     <= 1'b0;
        udp_port <= '0;
        group    <= '0;
      end else begin
        enable   <= reg_wdata[63];
        line     <= reg_wdata[62];
        udp_port <= reg_wdata[47:32];
        group    <= reg_wdata[31:0];
      end
    end

    assign a_match[i] = enable && !line && group == a_group && udp_port == a_port;
    assign b_match[i] = enable && line && group == b_group && udp_port == b_port;

    assign read_part[i] = reg_addr[7:0] == 8'(i) ? {enable, line, 14'h0, udp_port, group} : '0;
  end

  // lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_match_q <= '0;
      b_match_q <= '0;
      a_hit     <= 1'b0;
      b_hit     <= 1'b0;
    end else begin
      a_match_q <= a_req ? a_match : '0;
      b_match_q <= b_req ? b_match : '0;
      a_hit     <= |a_match_q;
      b_hit     <= |b_match_q;
    end
  end

  // register read
  always_comb begin
    read_word = '0;
    for (int i = 0; i < N_FILTER; i++) begin
      read_word = read_word | read_part[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= (reg_rd || reg_wr) && selected;
      reg_rdata <= reg_rd && selected ? read_word : '0;
    end
  end

endmodule
