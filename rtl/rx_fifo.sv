module rx_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_port_rst_n,
  input  logic [35:0] wr_column,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_port_rst_n,
  output logic        rd_valid,
  output logic [36:0] rd_data,
  input  logic        rd_ready
);

  logic [36:0] entry [8];

  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] wr_bin_next;
  logic [3:0] rd_gray_sync;
  logic       full;
  logic       write;
  logic       overflow;

  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] rd_bin_next;
  logic [3:0] wr_gray_sync;
  logic       empty;
  logic       load;

  // write side
  // a port reset stops the writes and leaves both pointers as they are, so that the two sides, which
  // enter and leave it on their own clocks, never see a pointer jump; only the core reset clears them
  // these flops are cleared on wr_clk edges only, so the rx clock must run for a few cycles while wr_rst_n is low
  sync_2ff #(.WIDTH(4)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  assign full = wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};
  assign write = wr_port_rst_n && !full;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= 4'd0;
      wr_gray <= 4'd0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_port_rst_n) begin
      overflow <= 1'b0;
    end else if (full) begin
      overflow <= 1'b1;
    end else begin
      overflow <= 1'b0;
    end
  end

  // the storage row is also the retime register of the falling-edge half
  always_ff @(posedge wr_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (write && wr_bin[2:0] == 3'(i)) begin
        entry[i] <= {overflow, wr_column};
      end
    end
  end

  // read side
  // in a port reset the columns are read and discarded as they arrive
  sync_2ff #(.WIDTH(4)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign empty = rd_gray == wr_gray_sync;
  assign load = !empty && (!rd_valid || rd_ready || !rd_port_rst_n);
  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= 4'd0;
      rd_gray <= 4'd0;
    end else if (load) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_port_rst_n) begin
      rd_valid <= 1'b0;
    end else if (load) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  // read register
  always_ff @(posedge rd_clk) begin
    if (load) begin
      rd_data <= entry[rd_bin[2:0]];
    end
  end

endmodule
