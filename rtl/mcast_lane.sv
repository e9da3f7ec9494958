module mcast_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [79:0]  session_name,

  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic [3:0]   in_keep,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic         in_good,
  output logic         in_ready,
  input  logic         result_valid,
  input  logic         result_good,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_eof,
  output logic         out_good,
  output logic [63:0]  out_seq,
  output logic [6:0]   out_len,
  output logic [511:0] out_data,
  output logic         out_pass,

  output logic         stat_datagram,
  output logic         stat_malformed
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    LEN_HI,
    LEN_LO,
    BODY,
    DRAIN
  } phase_t;

  // name in payload byte order, byte 0 in [7:0]
  logic [79:0] name_bytes;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      name_bytes[8*i +: 8] = session_name[79-8*i -: 8];
    end
  end

  // word held for a second pass or a stalled output
  logic        hold_valid;
  logic [31:0] hold_data;
  logic [3:0]  hold_keep;
  logic        hold_sop;
  logic        hold_eop;
  logic        hold_good;
  logic [1:0]  hold_cursor;

  // parse state
  phase_t       phase;
  logic [2:0]   header_word;
  logic         name_mismatch;
  logic [63:0]  msg_seq;
  logic [15:0]  msg_left;
  logic [7:0]   len_hi;
  logic [6:0]   msg_len;
  logic [5:0]   body_pos;
  logic [6:0]   body_left;
  logic [511:0] slot;
  logic         eof_pending;
  logic         eof_good;
  logic         clear_next;
  logic         pass_q;
  logic         ready_q;
  logic         valid_q;

  // no transfer in either direction while the lane is held in reset
  assign in_ready  = ready_q & rst_n;
  assign out_valid = valid_q & rst_n;
  assign out_pass  = pass_q & rst_n;

  assign out_seq  = msg_seq;
  assign out_len  = msg_len;
  assign out_data = slot;

  // word under parse
  logic        word_valid;
  logic [31:0] word_data;
  logic [3:0]  word_keep;
  logic        word_sop;
  logic        word_eop;
  logic        word_good;
  logic [1:0]  word_cursor;
  logic [2:0]  word_bytes;
  logic        advance;

  assign word_valid  = hold_valid | (in_valid & in_ready);
  assign word_data   = hold_valid ? hold_data : in_data;
  assign word_keep   = hold_valid ? hold_keep : in_keep;
  assign word_sop    = hold_valid ? hold_sop : in_sop;
  assign word_eop    = hold_valid ? hold_eop : in_eop;
  assign word_good   = hold_valid ? hold_good : in_good;
  assign word_cursor = hold_valid ? hold_cursor : 2'd0;

  assign word_bytes = word_keep[3] ? 3'd4 :
                      word_keep[2] ? 3'd3 :
                      word_keep[1] ? 3'd2 :
                      word_keep[0] ? 3'd1 : 3'd0;

  // a pass may overwrite the slot, so it runs only when the slot is free or leaves this cycle
  assign advance = word_valid & (~out_valid | out_ready) & ~eof_pending;

  function automatic logic [7:0] word_byte(input logic [31:0] data, input logic [1:0] index);
    return data[8*index +: 8];
  endfunction

  // big-endian view of the word
  logic [31:0] word_swapped;

  assign word_swapped = {word_data[7:0], word_data[15:8], word_data[23:16], word_data[31:24]};

  // one pass over the word, ending after at most one message
  phase_t      phase_now;
  logic [2:0]  header_now;
  logic        mismatch_now;
  phase_t      phase_next;
  logic [1:0]  cursor_next;
  logic        word_done;
  logic        header_done;
  logic        name_mismatch_next;
  logic        fault;
  logic        msg_done;
  logic        frame_end;
  logic        early_end;
  logic        slot_clear;
  logic [3:0]  write_mask;
  logic [5:0]  write_offset;
  logic [15:0] count;
  logic [15:0] length;
  logic        length_seen;
  logic        body_seen;
  logic [2:0]  body_start;
  logic [6:0]  body_need;
  logic [5:0]  body_base;
  logic [2:0]  body_avail;
  logic [2:0]  body_take;
  logic [2:0]  body_end;
  logic [2:0]  avail;
  logic [2:0]  rest;
  logic        carry_high;
  logic        carry_length;
  logic [15:0] carried;

  always_comb begin
    phase_now    = word_sop ? HEADER : phase;
    header_now   = word_sop ? 3'd0 : header_word;
    mismatch_now = word_sop ? 1'b0 : name_mismatch;

    phase_next         = phase_now;
    cursor_next        = word_cursor;
    word_done          = 1'b1;
    header_done        = 1'b0;
    name_mismatch_next = mismatch_now;
    fault              = 1'b0;
    msg_done           = 1'b0;
    slot_clear         = 1'b0;
    write_mask         = 4'd0;
    write_offset       = 6'd0;
    count              = word_swapped[15:0];
    length             = 16'd0;
    length_seen        = 1'b0;
    body_seen          = 1'b0;
    body_start         = 3'(word_cursor);
    body_need          = body_left;
    body_base          = body_pos;
    body_avail         = 3'd0;
    body_take          = 3'd0;
    body_end           = 3'd0;
    avail              = (word_bytes > 3'(word_cursor)) ? word_bytes - 3'(word_cursor) : 3'd0;
    rest               = 3'd0;
    carry_high         = 1'b0;
    carry_length       = 1'b0;
    carried            = 16'd0;

    case (phase_now)
      HEADER: begin
        if (word_keep != 4'hf) begin
          phase_next = DRAIN;
          fault      = 1'b1;
        end else begin
          case (header_now)
            3'd0: name_mismatch_next = mismatch_now | (word_data != name_bytes[31:0]);
            3'd1: name_mismatch_next = mismatch_now | (word_data != name_bytes[63:32]);
            3'd2: name_mismatch_next = mismatch_now | (word_data[15:0] != name_bytes[79:64]);
            default: ;
          endcase
          if (header_now == 3'd4) begin
            header_done = 1'b1;
            if (name_mismatch_next) begin
              phase_next = DRAIN;
              fault      = 1'b1;
            end else if (count == 16'h0000 || count == 16'hffff) begin
              phase_next = DRAIN;
            end else begin
              phase_next  = LEN_HI;
              cursor_next = 2'd0;
            end
          end
        end
      end

      LEN_HI: begin
        if (avail == 3'd1) begin
          phase_next = LEN_LO;
        end else if (avail != 3'd0) begin
          length      = {word_byte(word_data, word_cursor), word_byte(word_data, word_cursor + 2'd1)};
          length_seen = 1'b1;
          body_start  = 3'(word_cursor) + 3'd2;
        end
      end

      LEN_LO: begin
        if (avail != 3'd0) begin
          length      = {len_hi, word_byte(word_data, word_cursor)};
          length_seen = 1'b1;
          body_start  = 3'(word_cursor) + 3'd1;
        end
      end

      BODY: begin
        body_seen  = avail != 3'd0;
        slot_clear = body_seen && clear_next;
      end

      default: ;
    endcase

    // new message
    if (length_seen) begin
      if (length == 16'd0 || length > 16'd64) begin
        phase_next = DRAIN;
        fault      = 1'b1;
      end else begin
        slot_clear = 1'b1;
        body_seen  = 1'b1;
        body_need  = length[6:0];
        body_base  = 6'd0;
      end
    end

    // message bytes of this word
    if (body_seen) begin
      body_avail   = (word_bytes > body_start) ? word_bytes - body_start : 3'd0;
      write_offset = body_base - 6'(body_start);
      if (body_need <= 7'(body_avail)) begin
        body_take = body_need[2:0];
        body_end  = body_start + body_need[2:0];
        msg_done  = 1'b1;
        rest      = (word_bytes > body_end) ? word_bytes - body_end : 3'd0;
        carried   = {word_byte(word_data, body_end[1:0]), word_byte(word_data, body_end[1:0] + 2'd1)};
        if (msg_left == 16'd1) begin
          phase_next = DRAIN;
        end else if (rest == 3'd1) begin
          // one or two bytes behind the message are the next length field, taken in the same pass
          phase_next = LEN_LO;
          carry_high = 1'b1;
        end else if (rest == 3'd2) begin
          carry_length = 1'b1;
          if (carried == 16'd0 || carried > 16'd64) begin
            phase_next = DRAIN;
            fault      = 1'b1;
          end else begin
            phase_next = BODY;
          end
        end else begin
          phase_next  = LEN_HI;
          cursor_next = body_end[1:0];
          word_done   = body_end >= word_bytes;
        end
      end else begin
        body_take  = body_avail;
        phase_next = BODY;
      end
      for (int k = 0; k < 4; k++) begin
        write_mask[k] = (3'(k) >= body_start) && (3'(k) < body_start + body_take);
      end
    end

    // end of frame
    frame_end = word_done & word_eop & (phase_now != IDLE);
    early_end = frame_end & (phase_next != DRAIN);
    if (frame_end) begin
      phase_next = IDLE;
    end
  end

  // slot byte enables and data, byte j of the slot takes word byte (j - write_offset) mod 4
  logic [127:0] enable_shift;
  logic [63:0]  byte_enable;
  logic [31:0]  data_rotated;

  assign enable_shift = {124'd0, write_mask} << write_offset;
  assign byte_enable  = enable_shift[63:0] | enable_shift[127:64];

  assign data_rotated = (word_data << (8 * write_offset[1:0])) | (word_data >> (32 - 8 * write_offset[1:0]));

  // slot words of four bytes, each clocked only when it is written or cleared
  logic [15:0] word_load;
  logic [15:0] word_clk;

  for (genvar w = 0; w < 16; w++) begin : g_slot_word
    assign word_load[w] = advance && (|byte_enable[4*w +: 4] || slot_clear);

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load[w]),
      .test_enable (scan_en),
      .clk_gated   (word_clk[w])
    );

    always_ff @(posedge word_clk[w]) begin
      for (int j = 4 * w; j < 4 * w + 4; j++) begin
        if (byte_enable[j]) begin
          slot[8*j +: 8] <= data_rotated[8*(j%4) +: 8];
        end else if (slot_clear) begin
          slot[8*j +: 8] <= 8'd0;
        end
      end
    end
  end

  // input register
  logic hold_valid_next;

  always_comb begin
    if (advance) begin
      hold_valid_next = ~word_done;
    end else begin
      hold_valid_next = word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      ready_q    <= ~hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_valid) begin
      hold_data <= in_data;
      hold_keep <= in_keep;
      hold_eop  <= in_eop;
      hold_good <= in_good;
    end
    if (advance) begin
      hold_sop    <= 1'b0;
      hold_cursor <= cursor_next;
    end else if (!hold_valid) begin
      hold_sop    <= in_sop;
      hold_cursor <= 2'd0;
    end
  end

  // parse state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else if (advance) begin
      phase <= phase_next;
    end
  end

  // a length taken behind a message clears the slot at the first body bytes, once that message has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_next <= 1'b0;
    end else if (advance) begin
      if (carry_length) begin
        clear_next <= !fault;
      end else begin
        clear_next <= clear_next && !body_seen && phase_next == BODY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      header_word   <= header_now + 3'd1;
      name_mismatch <= name_mismatch_next;
      if (phase_now == LEN_HI && avail == 3'd1) begin
        len_hi <= word_byte(word_data, word_cursor);
      end else if (carry_high) begin
        len_hi <= carried[15:8];
      end
      if (slot_clear) begin
        msg_len <= body_need;
      end
      if (carry_length) begin
        body_pos  <= 6'd0;
        body_left <= carried[6:0];
      end else if (body_seen && !msg_done) begin
        body_pos  <= body_base + 6'(body_take);
        body_left <= body_need - 7'(body_take);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && phase_now == HEADER && header_now == 3'd4) begin
      msg_left <= count;
    end else if (advance && msg_done) begin
      msg_left <= msg_left - 16'd1;
    end
  end

  // the sequence steps when a message leaves, so out_seq always names the presented message
  always_ff @(posedge clk) begin
    if (advance && phase_now == HEADER && word_keep == 4'hf && header_now == 3'd2) begin
      msg_seq[63:48] <= word_swapped[15:0];
    end else if (advance && phase_now == HEADER && word_keep == 4'hf && header_now == 3'd3) begin
      msg_seq[47:16] <= word_swapped;
    end else if (advance && phase_now == HEADER && word_keep == 4'hf && header_now == 3'd4) begin
      msg_seq[15:0] <= word_swapped[31:16];
    end else if (out_valid && out_ready && !out_eof) begin
      msg_seq <= msg_seq + 64'd1;
    end
  end

  // output and end-of-frame token
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q     <= 1'b0;
      out_eof     <= 1'b0;
      out_good    <= 1'b0;
      eof_pending <= 1'b0;
      eof_good    <= 1'b0;
    end else begin
      if (out_valid && out_ready) begin
        valid_q <= 1'b0;
      end

      if (eof_pending && (!out_valid || out_ready)) begin
        valid_q     <= 1'b1;
        out_eof     <= 1'b1;
        out_good    <= eof_good;
        eof_pending <= 1'b0;
      end

      if (advance && msg_done) begin
        valid_q <= 1'b1;
        out_eof <= 1'b0;
      end

      if (advance && frame_end) begin
        if (msg_done) begin
          eof_pending <= 1'b1;
          eof_good    <= word_good;
        end else begin
          valid_q  <= 1'b1;
          out_eof  <= 1'b1;
          out_good <= word_good;
        end
      end
    end
  end

  // pass flag of the current frame, the oldest one whose token has not left
  // it stays high while the token waits behind the last message and is low by the token's decision
  logic pass_next;

  always_comb begin
    if (eof_pending) begin
      pass_next = eof_good;
    end else if (valid_q && out_eof) begin
      pass_next = 1'b0;
    end else if (hold_valid && hold_eop && (hold_sop || phase != IDLE)) begin
      pass_next = hold_good;
    end else begin
      pass_next = result_valid && result_good;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_q <= 1'b0;
    end else begin
      pass_q <= pass_next;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_datagram  <= 1'b0;
      stat_malformed <= 1'b0;
    end else begin
      stat_datagram  <= advance & header_done;
      stat_malformed <= advance & (fault | early_end);
    end
  end

endmodule
