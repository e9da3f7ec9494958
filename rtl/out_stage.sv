module out_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         dr_valid,
  input  logic         dr_gap,
  input  logic [63:0]  dr_seq,
  input  logic [6:0]   dr_len,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   dr_src,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [22:0]  dr_arrival,
  input  logic [511:0] dr_data,
  output logic         dr_free,
  input  logic [22:0]  now,
  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic         out_first,
  output logic         out_last,
  output logic [6:0]   out_len,
  output logic [63:0]  out_seq,
  output logic         out_gap,
  input  logic         out_ready,
  output logic         stat_delivered,
  input  logic         reg_wr,
  input  logic         reg_rd,
  input  logic [15:0]  reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [63:0]  reg_rdata,
  output logic         reg_ack
);

  localparam logic [15:0] ADDR_LATENCY_MAX = 16'h0007;

  function automatic logic [2:0] last_word(input logic gap, input logic [6:0] len);
    if (gap) begin
      last_word = 3'd0;
    end else begin
      last_word = 3'((len - 7'd1) >> 3);
    end
  endfunction

  // bytes past the end of the message in its last word are sent as zero
  function automatic logic [63:0] trim(input logic [63:0] word, input logic last, input logic gap, input logic [2:0] tail);
    trim = word;
    if (last && !gap && tail != 3'd0) begin
      for (int b = 0; b < 8; b++) begin
        if (3'(b) >= tail) begin
          trim[8*b +: 8] = 8'd0;
        end
      end
    end
  endfunction

  logic [511:0] slot_data_0;
  logic [511:0] slot_data_1;
  logic [511:0] read_data;
  logic         slot_gap_0;
  logic         slot_gap_1;
  logic [63:0]  slot_seq_0;
  logic [63:0]  slot_seq_1;
  logic [6:0]   slot_len_0;
  logic [6:0]   slot_len_1;
  logic         read_gap;
  logic [63:0]  read_seq;
  logic [6:0]   read_len;
  logic [1:0]   slot_valid;
  logic [1:0]   slot_clk;
  logic [1:0]   slot_load;
  logic         write_ptr;
  logic         read_ptr;
  logic [2:0]   word_index;

  logic         advance;
  logic         from_slot;
  logic         bypass;
  logic         slot_done;
  logic         bypass_done;
  logic [2:0]   slot_last;
  logic         slot_word_last;
  logic [63:0]  slot_word;
  logic         incoming_last;
  logic         keep_incoming;

  logic [22:0]  latency_arrival;
  logic [22:0]  latency_value;
  logic [22:0]  latency_max;
  logic [22:0]  latency_base;
  logic         latency_stage1;
  logic         latency_stage2;
  logic         latency_clear;

  // slot buffers
  assign slot_load[0] = dr_valid && !write_ptr;
  assign slot_load[1] = dr_valid && write_ptr;

  clock_gate u_slot_gate [1:0] (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .clk_gated   (slot_clk)
  );

  always_ff @(posedge slot_clk[0]) begin
    slot_data_0 <= dr_data;
    slot_gap_0 <= dr_gap;
    slot_seq_0 <= dr_seq;
    slot_len_0 <= dr_len;
  end

  always_ff @(posedge slot_clk[1]) begin
    slot_data_1 <= dr_data;
    slot_gap_1 <= dr_gap;
    slot_seq_1 <= dr_seq;
    slot_len_1 <= dr_len;
  end

  assign read_data = read_ptr ? slot_data_1 : slot_data_0;
  assign read_gap = read_ptr ? slot_gap_1 : slot_gap_0;
  assign read_seq = read_ptr ? slot_seq_1 : slot_seq_0;
  assign read_len = read_ptr ? slot_len_1 : slot_len_0;

  // word selection
  assign advance = !out_valid || out_ready;
  assign from_slot = advance && slot_valid[read_ptr];
  assign bypass = advance && !slot_valid[read_ptr] && dr_valid;
  assign slot_last = last_word(read_gap, read_len);
  assign slot_word_last = word_index == slot_last;
  assign slot_word = read_data[64*word_index +: 64];
  assign incoming_last = last_word(dr_gap, dr_len) == 3'd0;
  assign slot_done = from_slot && slot_word_last;
  assign bypass_done = bypass && incoming_last;
  assign keep_incoming = dr_valid && !bypass_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      word_index <= 3'd0;
      dr_free <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (keep_incoming && write_ptr == 1'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (slot_done && read_ptr == 1'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
      if (keep_incoming) begin
        write_ptr <= !write_ptr;
      end
      if (slot_done) begin
        read_ptr <= !read_ptr;
        word_index <= 3'd0;
      end else if (from_slot) begin
        word_index <= word_index + 3'd1;
      end else if (bypass && !incoming_last) begin
        word_index <= 3'd1;
      end
      dr_free <= slot_done || bypass_done;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= from_slot || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= 64'd0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_gap <= 1'b0;
      out_len <= 7'd0;
      out_seq <= 64'd0;
    end else if (from_slot) begin
      out_data <= trim(slot_word, slot_word_last, read_gap, read_len[2:0]);
      out_first <= word_index == 3'd0;
      out_last <= slot_word_last;
      out_gap <= read_gap;
      out_len <= word_index == 3'd0 ? read_len : 7'd0;
      out_seq <= word_index == 3'd0 ? read_seq : 64'd0;
    end else if (bypass) begin
      out_data <= trim(dr_data[63:0], incoming_last, dr_gap, dr_len[2:0]);
      out_first <= 1'b1;
      out_last <= incoming_last;
      out_gap <= dr_gap;
      out_len <= dr_len;
      out_seq <= dr_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_delivered <= 1'b0;
    end else begin
      stat_delivered <= out_valid && out_ready && out_last && !out_gap;
    end
  end

  // window residence: the slot was read one cycle before dr_valid, two before the subtraction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_stage1 <= 1'b0;
      latency_stage2 <= 1'b0;
    end else begin
      latency_stage1 <= dr_valid && !dr_gap;
      latency_stage2 <= latency_stage1;
    end
  end

  always_ff @(posedge clk) begin
    if (dr_valid) begin
      latency_arrival <= dr_arrival;
    end
    if (latency_stage1) begin
      latency_value <= now - latency_arrival - 23'd2;
    end
  end

  assign latency_clear = reg_wr && reg_addr == ADDR_LATENCY_MAX;
  assign latency_base = latency_clear ? 23'd0 : latency_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_max <= 23'd0;
    end else if (latency_stage2 && latency_value > latency_base) begin
      latency_max <= latency_value;
    end else begin
      latency_max <= latency_base;
    end
  end

  // host register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 64'd0;
    end else begin
      reg_ack <= (reg_wr || reg_rd) && reg_addr == ADDR_LATENCY_MAX;
      reg_rdata <= reg_rd && reg_addr == ADDR_LATENCY_MAX ? {41'd0, latency_max} : 64'd0;
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(dr_valid && slot_valid == 2'b11));
  assert property (@(posedge clk) disable iff (!rst_n) !(dr_valid && slot_valid[write_ptr]));

endmodule
