module lane_buffer #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_keep,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic        in_good,
  output logic        in_ready,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [3:0]  out_keep,
  output logic        out_sop,
  output logic        out_eop,
  output logic        out_good,
  input  logic        out_ready,

  output logic        result_valid,
  output logic        result_good
);

  localparam int PTR = $clog2(DEPTH);

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  keep;
    logic        sop;
    logic        eop;
    logic        good;
  } word_t;

  // packed, so that the entries stay plain registers
  word_t [DEPTH-1:0] entry;
  word_t          incoming;
  word_t          oldest;
  logic [PTR-1:0] write_ptr;
  logic [PTR-1:0] read_ptr;
  logic [PTR:0]   count;
  logic           empty;
  logic           push;
  logic           pop;
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clk;

  // results of the last words held, oldest first
  logic [DEPTH-1:0] result_bit;
  logic [DEPTH-1:0] result_load;
  logic [PTR-1:0]   result_write_ptr;
  logic [PTR-1:0]   result_read_ptr;
  logic [PTR:0]     result_count;
  logic             result_push;
  logic             result_pop;

  assign incoming = '{data: in_data, keep: in_keep, sop: in_sop, eop: in_eop, good: in_good};
  assign oldest = entry[read_ptr];
  assign empty = count == '0;

  // an empty buffer passes the word straight through when the lane takes it
  assign in_ready = count != (PTR + 1)'(DEPTH);
  assign out_valid = !empty || in_valid;
  assign out_data = empty ? in_data : oldest.data;
  assign out_keep = empty ? in_keep : oldest.keep;
  assign out_sop = empty ? in_sop : oldest.sop;
  assign out_eop = empty ? in_eop : oldest.eop;
  assign out_good = empty ? in_good : oldest.good;

  assign push = in_valid && in_ready && !(empty && out_ready);
  assign pop = !empty && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR + 1)'(push) - (PTR + 1)'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_load[i] = push && write_ptr == PTR'(i);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .clk_gated   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry[i] <= incoming;
    end
  end

  // frame results
  assign result_push = push && in_eop;
  assign result_pop = pop && oldest.eop;
  assign result_valid = result_count != '0;
  assign result_good = result_bit[result_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write_ptr <= '0;
      result_read_ptr <= '0;
      result_count <= '0;
    end else begin
      if (result_push) begin
        result_write_ptr <= result_write_ptr + 1'b1;
      end
      if (result_pop) begin
        result_read_ptr <= result_read_ptr + 1'b1;
      end
      result_count <= result_count + (PTR + 1)'(result_push) - (PTR + 1)'(result_pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_result
    assign result_load[i] = result_push && result_write_ptr == PTR'(i);

    always_ff @(posedge clk) begin
      if (result_load[i]) begin
        result_bit[i] <= in_good;
      end
    end
  end

endmodule
