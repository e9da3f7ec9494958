module session_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_req,
  input  logic [31:0] a_server_ip,
  input  logic [31:0] a_client_ip,
  input  logic [15:0] a_server_port,
  input  logic [15:0] a_client_port,
  output logic        a_hit,
  output logic [2:0]  a_id,
  input  logic        b_req,
  input  logic [31:0] b_server_ip,
  input  logic [31:0] b_client_ip,
  input  logic [15:0] b_server_port,
  input  logic [15:0] b_client_port,
  output logic        b_hit,
  output logic [2:0]  b_id,
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [15:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic [63:0] reg_rdata,
  output logic        reg_ack
);

  logic        enable      [8];
  logic        line        [8];
  logic [31:0] server_ip   [8];
  logic [31:0] client_ip   [8];
  logic [15:0] server_port [8];
  logic [15:0] client_port [8];

  logic [7:0]  a_match;
  logic [7:0]  b_match;
  logic [7:0]  a_match_q;
  logic [7:0]  b_match_q;
  logic        selected;
  logic [2:0]  session;
  logic [63:0] read_word;

  assign selected = reg_addr[15:5] == 11'h010 && !reg_addr[1];
  assign session  = reg_addr[4:2];

  // session entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        enable[s]      <= 1'b0;
        line[s]        <= 1'b0;
        server_ip[s]   <= '0;
        client_ip[s]   <= '0;
        server_port[s] <= '0;
        client_port[s] <= '0;
      end
    end else if (reg_wr && selected) begin
      if (reg_addr[0]) begin
        enable[session]      <= reg_wdata[63];
        line[session]        <= reg_wdata[62];
        server_port[session] <= reg_wdata[31:16];
        client_port[session] <= reg_wdata[15:0];
      end else begin
        server_ip[session] <= reg_wdata[63:32];
        client_ip[session] <= reg_wdata[31:0];
      end
    end
  end

  // lookup
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      a_match[s] = enable[s] && !line[s] && server_ip[s] == a_server_ip && client_ip[s] == a_client_ip
                   && server_port[s] == a_server_port && client_port[s] == a_client_port;
      b_match[s] = enable[s] && line[s] && server_ip[s] == b_server_ip && client_ip[s] == b_client_ip
                   && server_port[s] == b_server_port && client_port[s] == b_client_port;
    end
  end

  function automatic logic [2:0] lowest(input logic [7:0] match);
    lowest = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (match[s]) begin
        lowest = 3'(s);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_match_q <= '0;
      b_match_q <= '0;
      a_hit     <= 1'b0;
      b_hit     <= 1'b0;
      a_id      <= '0;
      b_id      <= '0;
    end else begin
      a_match_q <= a_req ? a_match : '0;
      b_match_q <= b_req ? b_match : '0;
      a_hit     <= |a_match_q;
      b_hit     <= |b_match_q;
      a_id      <= lowest(a_match_q);
      b_id      <= lowest(b_match_q);
    end
  end

  // register read
  always_comb begin
    if (reg_addr[0]) begin
      read_word = {enable[session], line[session], 30'h0, server_port[session], client_port[session]};
    end else begin
      read_word = {server_ip[session], client_ip[session]};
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
