module rx_capture (
  input  logic        clk,
  input  logic [17:0] lane,
  output logic [35:0] column
);

  logic [17:0] rise_q;
  logic [17:0] fall_q;

  // no reset and no enable, so each lane sees only its capture flop
  always_ff @(posedge clk) begin
    rise_q <= lane;
  end

  always_ff @(negedge clk) begin
    fall_q <= lane;
  end

  assign column = {fall_q, rise_q};

endmodule
