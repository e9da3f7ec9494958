module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic meta;

  // asserted at once, released on the second edge after the pin rises
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      rst_n <= meta;
    end
  end

endmodule
