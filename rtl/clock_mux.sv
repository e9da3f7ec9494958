module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  // a plain mux is enough because scan_mode is static within each mode
  assign clk_out = scan_mode ? clk_scan : clk_func;

endmodule
