module rx_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        col_valid,
  input  logic [36:0] col_data,
  output logic        col_ready,
  output logic        frm_valid,
  output logic [31:0] frm_data,
  output logic [3:0]  frm_keep,
  output logic        frm_sop,
  output logic        frm_eop,
  output logic        frm_good,
  input  logic        frm_ready,
  output logic        stat_frame,
  output logic        stat_bad_fcs,
  output logic        stat_error
);

  localparam logic [31:0] CRC_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam logic [31:0] PREAMBLE = 32'hD555_5555;
  localparam logic [7:0]  START = 8'hFB;
  localparam logic [7:0]  TERMINATE = 8'hFD;
  localparam logic [8:0]  MIN_COLUMNS = 9'd16;
  localparam logic [8:0]  MAX_COLUMNS = 9'd380;
  localparam logic [2:0]  STALL_LIMIT = 3'd4;

  typedef enum logic [1:0] {
    HUNT,
    SFD,
    BODY
  } state_t;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc_in, input logic [7:0] value);
    logic [31:0] result;
    result = crc_in;
    for (int i = 0; i < 8; i++) begin
      result = (result >> 1) ^ (CRC_POLY & {32{result[0] ^ value[i]}});
    end
    return result;
  endfunction

  state_t      state;
  state_t      next_state;

  logic        overflow_before;
  logic [3:0]  ctrl;
  logic [31:0] data;
  logic        take;
  logic        is_start;
  logic        is_preamble;
  logic [3:0]  is_terminate;
  logic        has_terminate;
  logic [1:0]  terminate_pos;
  logic [3:0]  before_terminate;
  logic        bad_control;

  logic        stall;
  logic        new_frame;
  logic        init_crc;
  logic        data_column;
  logic        end_error;
  logic        end_terminate;

  logic [31:0] crc;
  logic [31:0] crc_1;
  logic [31:0] crc_2;
  logic [31:0] crc_3;
  logic [31:0] crc_4;
  logic [31:0] crc_last;
  logic [8:0]  columns;
  logic [2:0]  empty_cycles;
  logic        sent_sop;

  logic [31:0] hold_1;
  logic [31:0] hold_2;
  logic        hold_1_valid;
  logic        hold_2_valid;

  logic [31:0] last_data;
  logic [3:0]  last_keep;
  logic        last_sop;
  logic        last_valid;
  logic        last_checked;
  logic        last_good;

  logic        check_valid;
  logic        check_error;
  logic        crc_ok;
  logic        good_now;

  logic        out_free;
  logic        push;
  logic        move_last;

  // column decode
  assign overflow_before = col_data[36];
  assign ctrl = col_data[35:32];
  assign data = col_data[31:0];

  assign is_start = ctrl[0] && data[7:0] == START;
  assign is_preamble = ctrl == 4'b0000 && data == PREAMBLE;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      is_terminate[k] = ctrl[k] && data[8*k +: 8] == TERMINATE;
    end
  end

  assign has_terminate = |is_terminate;

  always_comb begin
    terminate_pos = 2'd0;
    before_terminate = 4'b1111;
    if (is_terminate[0]) begin
      terminate_pos = 2'd0;
      before_terminate = 4'b0000;
    end else if (is_terminate[1]) begin
      terminate_pos = 2'd1;
      before_terminate = 4'b0001;
    end else if (is_terminate[2]) begin
      terminate_pos = 2'd2;
      before_terminate = 4'b0011;
    end else if (is_terminate[3]) begin
      terminate_pos = 2'd3;
      before_terminate = 4'b0111;
    end
  end

  assign bad_control = |(ctrl & before_terminate);

  // frame state
  assign out_free = !frm_valid || frm_ready;
  assign col_ready = out_free && !last_valid;
  assign take = col_valid && col_ready;
  assign stall = state != HUNT && !col_valid && empty_cycles == STALL_LIMIT;

  always_comb begin
    next_state = state;
    new_frame = 1'b0;
    init_crc = 1'b0;
    data_column = 1'b0;
    end_error = 1'b0;
    end_terminate = 1'b0;
    if (stall) begin
      end_error = 1'b1;
      next_state = HUNT;
    end else if (take) begin
      case (state)
        HUNT: begin
          if (is_start) begin
            new_frame = 1'b1;
            next_state = SFD;
          end
        end
        SFD: begin
          if (is_start) begin
            end_error = 1'b1;
            new_frame = 1'b1;
          end else if (overflow_before || !is_preamble) begin
            end_error = 1'b1;
            next_state = HUNT;
          end else begin
            init_crc = 1'b1;
            next_state = BODY;
          end
        end
        default: begin
          if (is_start) begin
            end_error = 1'b1;
            new_frame = 1'b1;
            next_state = SFD;
          end else if (overflow_before || bad_control) begin
            end_error = 1'b1;
            next_state = HUNT;
          end else if (has_terminate) begin
            end_terminate = 1'b1;
            next_state = HUNT;
          end else if (columns == MAX_COLUMNS) begin
            end_error = 1'b1;
            next_state = HUNT;
          end else begin
            data_column = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUNT;
      empty_cycles <= 3'd0;
    end else begin
      state <= next_state;
      if (next_state == HUNT || col_valid) begin
        empty_cycles <= 3'd0;
      end else begin
        empty_cycles <= empty_cycles + 3'd1;
      end
    end
  end

  // crc and length
  assign crc_1 = crc_byte(crc, data[7:0]);
  assign crc_2 = crc_byte(crc_1, data[15:8]);
  assign crc_3 = crc_byte(crc_2, data[23:16]);
  assign crc_4 = crc_byte(crc_3, data[31:24]);

  always_comb begin
    case (terminate_pos)
      2'd1: crc_last = crc_1;
      2'd2: crc_last = crc_2;
      2'd3: crc_last = crc_3;
      default: crc_last = crc;
    endcase
  end

  always_ff @(posedge clk) begin
    if (init_crc) begin
      crc <= '1;
      columns <= 9'd0;
    end else if (data_column) begin
      crc <= crc_4;
      columns <= columns + 9'd1;
    end else if (end_terminate) begin
      crc <= crc_last;
    end
  end

  // two words are held back, because terminate in byte 0 shows one column late that the word before the fcs was the last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_1_valid <= 1'b0;
      hold_2_valid <= 1'b0;
      sent_sop <= 1'b0;
    end else if (data_column) begin
      hold_1_valid <= 1'b1;
      hold_2_valid <= hold_1_valid;
      if (hold_2_valid) begin
        sent_sop <= 1'b1;
      end
    end else if (end_error || end_terminate || new_frame) begin
      hold_1_valid <= 1'b0;
      hold_2_valid <= 1'b0;
      sent_sop <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_column) begin
      hold_1 <= data;
      hold_2 <= hold_1;
    end
  end

  // eop word, waiting for the frame check
  assign crc_ok = crc == CRC_RESIDUE;
  assign good_now = !check_error && crc_ok;
  assign move_last = last_valid && out_free && (last_checked || check_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_checked <= 1'b0;
    end else if (end_terminate) begin
      if (terminate_pos == 2'd0) begin
        last_valid <= hold_2_valid;
      end else begin
        last_valid <= hold_1_valid;
      end
    end else if (end_error && sent_sop) begin
      last_valid <= 1'b1;
    end else if (move_last) begin
      last_valid <= 1'b0;
      last_checked <= 1'b0;
    end else if (last_valid && check_valid && !last_checked) begin
      last_checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (end_terminate && terminate_pos == 2'd0) begin
      last_data <= hold_2;
      last_keep <= 4'b1111;
      last_sop <= !sent_sop;
    end else if (end_terminate) begin
      last_data <= hold_1;
      last_keep <= before_terminate;
      last_sop <= !sent_sop && !hold_2_valid;
    end else if (end_error) begin
      last_keep <= 4'b0000;
      last_sop <= 1'b0;
    end
    if (last_valid && check_valid && !last_checked) begin
      last_good <= good_now;
    end
  end

  // frame check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_error <= 1'b0;
      stat_frame <= 1'b0;
      stat_bad_fcs <= 1'b0;
      stat_error <= 1'b0;
    end else begin
      check_valid <= end_error || end_terminate;
      check_error <= end_error || columns < MIN_COLUMNS || (columns == MAX_COLUMNS && terminate_pos == 2'd3);
      stat_frame <= check_valid;
      stat_bad_fcs <= check_valid && !check_error && !crc_ok;
      stat_error <= check_valid && check_error;
    end
  end

  // output register
  assign push = hold_2_valid && (data_column || (end_terminate && terminate_pos != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frm_valid <= 1'b0;
      frm_keep <= 4'b0000;
      frm_sop <= 1'b0;
      frm_eop <= 1'b0;
      frm_good <= 1'b0;
    end else if (push) begin
      frm_valid <= 1'b1;
      frm_keep <= 4'b1111;
      frm_sop <= !sent_sop;
      frm_eop <= 1'b0;
      frm_good <= 1'b0;
    end else if (move_last) begin
      frm_valid <= 1'b1;
      frm_keep <= last_keep;
      frm_sop <= last_sop;
      frm_eop <= 1'b1;
      frm_good <= last_checked ? last_good : good_now;
    end else if (frm_ready) begin
      frm_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      frm_data <= hold_2;
    end else if (move_last) begin
      frm_data <= last_data;
    end
  end

endmodule
