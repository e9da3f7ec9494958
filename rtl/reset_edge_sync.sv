module reset_edge_sync #(
  parameter int HOLD = 8
) (
  input  logic clk,
  input  logic rst_async_n,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic       held_n;
  logic       meta_n;
  logic [3:0] low_count;

  // the first flop holds a pin pulse of any width until the next edge, and the two behind it
  // assert and release the output on clock edges alone
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      held_n <= 1'b0;
    end else begin
      held_n <= 1'b1;
    end
  end

  // the output stays low for at least HOLD cycles, so that a short pulse outlasts what the other
  // domain wrote before it saw the pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      rst_sync_n <= 1'b0;
      low_count <= 4'd0;
    end else begin
      meta_n <= held_n;
      rst_sync_n <= meta_n && (rst_sync_n || low_count == 4'(HOLD));
      if (rst_sync_n) begin
        low_count <= 4'd0;
      end else if (low_count != 4'(HOLD)) begin
        low_count <= low_count + 4'd1;
      end
    end
  end

endmodule
