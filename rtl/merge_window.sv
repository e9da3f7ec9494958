module merge_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lane_a_rst_n,
  input  logic         lane_b_rst_n,
  input  logic         ra_valid,
  output logic         ra_ready,
  input  logic         ra_eof,
  input  logic         ra_good,
  input  logic [63:0]  ra_seq,
  input  logic [6:0]   ra_len,
  input  logic [511:0] ra_data,
  input  logic         ra_pass,
  input  logic         rb_valid,
  output logic         rb_ready,
  input  logic         rb_eof,
  input  logic         rb_good,
  input  logic [63:0]  rb_seq,
  input  logic [6:0]   rb_len,
  input  logic [511:0] rb_data,
  input  logic         rb_pass,
  input  logic         rr_valid,
  output logic         rr_ready,
  input  logic [63:0]  rr_seq,
  input  logic [6:0]   rr_len,
  input  logic [511:0] rr_data,
  output logic         dr_valid,
  output logic         dr_gap,
  output logic [63:0]  dr_seq,
  output logic [6:0]   dr_len,
  output logic [1:0]   dr_src,
  output logic [22:0]  dr_arrival,
  output logic [511:0] dr_data,
  input  logic         dr_free,
  output logic [22:0]  now,
  output logic         resync,
  output logic         evt_valid,
  output logic [7:0]   evt_type,
  output logic [31:0]  evt_info,
  output logic [63:0]  evt_seq,
  output logic         stat_accepted,
  output logic         stat_duplicate,
  output logic         stat_late,
  output logic         stat_beyond,
  output logic         stat_gap,
  output logic         stat_cancel_loss,
  output logic         stat_shadow,
  input  logic         reg_wr,
  input  logic         reg_rd,
  input  logic [15:0]  reg_addr,
  input  logic [63:0]  reg_wdata,
  output logic [63:0]  reg_rdata,
  output logic         reg_ack
);

  localparam logic [1:0]  SRC_A = 2'd0;
  localparam logic [1:0]  SRC_B = 2'd1;
  localparam logic [1:0]  SRC_REPLAY = 2'd2;
  localparam logic [7:0]  EVT_GAP = 8'hE1;
  localparam logic [7:0]  EVT_CANCEL_LOSS = 8'hE2;
  localparam logic [15:0] ADDR_GAP_TIMEOUT = 16'h0002;
  localparam logic [15:0] ADDR_HEAD = 16'h0003;
  localparam logic [1:0]  DRAIN_WAIT_LIMIT = 2'd2;
  localparam logic [3:0]  REPLAY_HOLD_MAX = 4'd15;

  typedef struct packed {
    logic [7:0]   slot;
    logic [8:0]   mask;
    logic         shadow;
    logic [31:0]  meta;
    logic [511:0] data;
  } queue_entry_t;

  typedef enum logic [1:0] {
    SKIP_IDLE,
    SKIP_WAIT,
    SKIP_PICK,
    SKIP_APPLY
  } skip_state_t;

  function automatic logic in_window(
    input logic [63:0] seq,
    input logic [63:0] base,
    input logic [55:0] base_block_next
  );
    if (seq[7:0] >= base[7:0]) begin
      in_window = seq[63:8] == base[63:8];
    end else begin
      in_window = seq[63:8] == base_block_next;
    end
  endfunction

  // the block after the window, from the base's offset on: a sequence there is beyond the window at the index
  // stage but can lie in it against head at the decision
  function automatic logic next_block(
    input logic [63:0] seq,
    input logic [63:0] base,
    input logic [55:0] base_block_next
  );
    next_block = seq[7:0] >= base[7:0] && seq[63:8] == base_block_next;
  endfunction

  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    lowest_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = 4'(i);
      end
    end
  endfunction

  logic [63:0]  head;
  logic [63:0]  index_head;
  logic [55:0]  index_block_next;
  logic         head_jumped;
  logic [255:0] head_onehot;

  logic [255:0] slot_occupied;
  logic [255:0] slot_full;
  logic [255:0] slot_tag;
  logic [255:0] slot_shadow;
  logic [255:0] slot_shadow_done;
  logic [255:0] slot_upper;
  logic [255:0] slot_wide;
  logic [255:0] slot_alt;
  logic [255:0] next_occupied;
  logic [255:0] next_full;
  logic [255:0] next_tag;
  logic [255:0] next_shadow;
  logic [255:0] next_shadow_done;
  logic [255:0] next_upper;
  logic [255:0] next_wide;
  logic [255:0] next_alt;
  logic [255:0] partner_slot;
  logic         any_occupied;

  logic         resync_start;
  logic         tentative;
  logic         tentative_tag;
  logic [63:0]  tentative_old;

  logic         skip_idle;
  logic         a_request;
  logic         b_request;
  logic         last_was_b;
  logic         grant_open;
  logic         grant_a;
  logic         grant_b;
  logic         grant_r;
  logic         grant_any;
  logic         grant_message;
  logic         frame_open_a;
  logic         frame_open_b;
  logic         replay_known;
  logic         replay_far;
  logic         replay_wait;
  logic         replay_turn;
  logic         replay_hold;
  logic [3:0]   replay_held;
  logic         a_in_window;
  logic         b_in_window;
  logic         r_in_window;
  logic         a_below;
  logic         b_below;
  logic         r_below;
  logic         a_next_block;
  logic         b_next_block;
  logic         r_next_block;
  logic [63:0]  next_seq;
  logic [511:0] next_data;
  logic         index_clk;

  logic         dec_valid;
  logic         dec_token;
  logic         dec_good;
  logic [1:0]   dec_src;
  logic [63:0]  dec_seq;
  logic [6:0]   dec_len;
  logic [255:0] dec_slot;
  logic         dec_in_window;
  logic         dec_below;
  logic         dec_beyond;
  logic         dec_near;
  logic         dec_next_a;
  logic         dec_next_b;
  logic         dec_next_r;
  logic         dec_next_block;
  logic [63:0]  dec_seq_back;
  logic [511:0] dec_data;

  logic         sel_occupied;
  logic         sel_full;
  logic         sel_tag;
  logic         sel_shadow;
  logic         sel_upper;
  logic         sel_wide;
  logic         sel_alt;
  logic         sel_done;
  logic         sel_spare;
  logic         partner_shadow;
  logic         partner_tag;
  logic         spare_blocked;
  logic         dec_passed;
  logic         at_tentative;
  logic [63:0]  loss_seq;
  logic         partner_occupied;
  logic [1:0]   pass_commit;
  logic         good_replace;
  logic         spare_copy;
  logic         write_spare;
  logic         evict;
  logic         new_shadow_done;
  logic         new_alt;
  logic         lap_expected;
  logic         lap_match;
  logic         dec_lane_reset;
  logic         dec_message;
  logic         dec_end;
  logic         tentative_candidate;
  logic         tentative_start;
  logic         drop_late;
  logic         drop_beyond;
  logic         dec_fits;
  logic         write_primary;
  logic         shadow_room;
  logic         shadow_copy;
  logic         write_shadow;
  logic         write_slot;
  logic         drop_duplicate;
  logic         loss_drop;
  logic         new_full;
  logic         new_tag;
  logic         new_shadow;
  logic         new_upper;
  logic         new_wide;
  logic [1:0]   end_commit;
  logic [1:0]   end_cancel;
  logic         tentative_commit;
  logic         tentative_cancel;
  logic         head_write;
  logic         clear_all;
  logic         head_jump;

  logic [1:0]   wq_count;
  logic         wq_write_ptr;
  logic         wq_read_ptr;
  queue_entry_t wq_entry_0;
  queue_entry_t wq_entry_1;
  queue_entry_t wq_new;
  queue_entry_t wq_oldest;
  queue_entry_t wq_previous;
  logic [1:0]   queue_clk;
  logic [1:0]   queue_load;
  logic         wq_push;
  logic         wq_pop;
  logic         wq_head_write;
  logic [8:0]   new_mask;

  logic [7:0]   bank_addr;
  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [63:0]  bank_wdata [8];
  logic [63:0]  bypass_wdata [8];
  logic [63:0]  bank_rdata [8];
  logic         meta_ce;
  logic         meta_we;
  logic [31:0]  meta_rdata;
  logic [63:0]  bank_word [8];
  logic [31:0]  meta_word;

  logic         head_occupied;
  logic         head_full;
  logic         head_upper;
  logic         head_alt;
  logic [7:0]   read_slot;
  logic         head_full_before;
  logic         next_slot_full;
  logic         head_fresh;
  logic [1:0]   drain_wait;
  logic         drain_ready;
  logic         drain_first;
  logic         drain_consume;
  logic [1:0]   credits;
  logic         credit_ready;
  logic         drain;
  logic         drain_valid;
  logic         drain_gap;
  logic         drain_upper;
  logic [63:0]  drain_seq;
  logic [8:0]   drain_bypass;
  logic         issue;

  logic         record_arm;
  logic [63:0]  record_arm_first;
  logic         record_build;
  logic         record_ready;
  logic         record_busy;
  logic         record_issue;
  logic [63:0]  record_first;
  logic [63:0]  record_count;

  logic [31:0]  gap_timeout;
  logic [31:0]  gap_limit;
  logic [31:0]  gap_count;
  logic         gap_run;
  logic         gap_expired;
  logic         beyond_seen;
  logic         head_move;
  skip_state_t  skip_state;
  logic [15:0]  group_after;
  logic [15:0]  group_at;
  logic [15:0]  offset_at_or_after;
  logic [255:0] above_head;
  logic [255:0] occupied_above;
  logic [15:0]  scan_above_any;
  logic [3:0]   scan_above_first [16];
  logic [15:0]  scan_all_any;
  logic [3:0]   scan_all_first [16];
  logic [3:0]   pick_group;
  logic [7:0]   pick_slot;
  logic         skip_found;
  logic [7:0]   skip_offset;
  logic         skip_move;
  logic [63:0]  head_step;
  logic [8:0]   head_low_step;
  logic         head_lapped;

  logic [1:0]   loss_here;
  logic [1:0]   loss_held;
  logic [63:0]  loss_first [2];
  logic [7:0]   loss_extent [2];
  logic [8:0]   loss_offset [2];
  logic [63:0]  loss_first_next [2];
  logic [7:0]   loss_extent_next [2];
  logic [63:0]  report_first [2];
  logic [7:0]   report_extent [2];
  logic [1:0]   loss_pending;
  logic [1:0]   loss_report;
  logic [1:0]   loss_sent;
  logic         gap_event_pending;
  logic         send_gap_event;

  // requests are placed against a copy of head one cycle old, which is safe because head moves forward
  // by less than a lap between jumps and the lap check at the decision turns a passed sequence into a late one
  always_ff @(posedge clk) begin
    index_head <= head;
    index_block_next <= head[63:8] + 56'd1;
  end

  // one comparison per source keeps the grant off the comparator path
  assign a_in_window = in_window(ra_seq, index_head, index_block_next);
  assign b_in_window = in_window(rb_seq, index_head, index_block_next);
  assign r_in_window = in_window(rr_seq, index_head, index_block_next);
  assign a_below = ra_seq < index_head;
  assign b_below = rb_seq < index_head;
  assign r_below = rr_seq < index_head;
  assign a_next_block = next_block(ra_seq, index_head, index_block_next);
  assign b_next_block = next_block(rb_seq, index_head, index_block_next);
  assign r_next_block = next_block(rr_seq, index_head, index_block_next);

  // arbitration
  // a gap skip holds back messages but not tokens, which write no slot and may commit the head
  assign skip_idle = skip_state == SKIP_IDLE;
  assign a_request = ra_valid && lane_a_rst_n && (skip_idle || ra_eof);
  assign b_request = rb_valid && lane_b_rst_n && (skip_idle || rb_eof);
  // no grant in a cycle that may set head to any value, nor in the next one while the copy catches up, nor in the
  // cycle after a drain or a gap skip took head across a multiple of 256, since the next block's compare would
  // then lag a block
  // with both write registers in use and a write in the decision stage, a grant would keep them in use for
  // another cycle and hold off the waiting drain read
  assign grant_open = rst_n && !(wq_count == 2'd2 && dec_message) && !clear_all && !tentative_candidate && !head_jumped;
  assign grant_a = grant_open && a_request && (!b_request || last_was_b);
  assign grant_b = grant_open && b_request && (!a_request || !last_was_b);
  // a replay message waits while a lane's frame may still commit head, from the grant of the lane's first message
  // until the cycle after its token's decision, when head can have moved: a message whose class against the copy
  // was beyond the window or in the next block in the cycle before, or is not yet known because the message is
  // new, for at most REPLAY_HOLD_MAX cycles in which replay would have had the grant, counted for each message.
  // The class is taken from the cycle before, so that the grant stays off the comparator path, and is not
  // trusted in the cycle after a head jump or crossing, when the copy lagged the head.
  assign replay_wait = (frame_open_a || frame_open_b || (dec_valid && dec_token)) && (!replay_known || replay_far);
  assign replay_hold = replay_wait && replay_held != REPLAY_HOLD_MAX;
  assign replay_turn = grant_open && skip_idle && rr_valid && !a_request && !b_request;
  assign grant_r = replay_turn && !replay_hold;
  assign grant_any = grant_a || grant_b || grant_r;
  assign grant_message = (grant_a && !ra_eof) || (grant_b && !rb_eof) || grant_r;
  assign ra_ready = grant_a;
  assign rb_ready = grant_b;
  assign rr_ready = grant_r;

  always_comb begin
    if (grant_a) begin
      next_seq = ra_seq;
      next_data = ra_data;
    end else if (grant_b) begin
      next_seq = rb_seq;
      next_data = rb_data;
    end else begin
      next_seq = rr_seq;
      next_data = rr_data;
    end
  end

  // a lane's frame is open from the grant of a message until the grant of its token
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open_a <= 1'b0;
      frame_open_b <= 1'b0;
      replay_known <= 1'b0;
      replay_far <= 1'b0;
      replay_held <= '0;
    end else begin
      if (!lane_a_rst_n) begin
        frame_open_a <= 1'b0;
      end else if (grant_a) begin
        frame_open_a <= !ra_eof;
      end
      if (!lane_b_rst_n) begin
        frame_open_b <= 1'b0;
      end else if (grant_b) begin
        frame_open_b <= !rb_eof;
      end
      replay_known <= rr_valid && !grant_r && !head_jumped;
      replay_far <= !r_in_window && !r_below;
      if (!(rr_valid && replay_wait) || grant_r) begin
        replay_held <= '0;
      end else if (replay_turn && replay_held != REPLAY_HOLD_MAX) begin
        replay_held <= replay_held + 4'd1;
      end
    end
  end

  // index stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      last_was_b <= 1'b0;
      head_jumped <= 1'b1;
    end else begin
      dec_valid <= grant_any;
      head_jumped <= head_jump || head_lapped;
      if (grant_a) begin
        last_was_b <= 1'b0;
      end else if (grant_b) begin
        last_was_b <= 1'b1;
      end
    end
  end

  // fields are loaded every cycle and used only with dec_valid
  always_ff @(posedge clk) begin
    dec_seq <= next_seq;
    dec_seq_back <= next_seq - 64'd128;
    dec_near <= next_seq[7:0] - index_head[7:0] < 8'd128;
    dec_next_a <= a_next_block;
    dec_next_b <= b_next_block;
    dec_next_r <= r_next_block;
    dec_slot <= 256'd1 << next_seq[7:0];
    if (grant_a) begin
      dec_token <= ra_eof;
      dec_good <= ra_good;
      dec_src <= SRC_A;
      dec_len <= ra_len;
      dec_in_window <= a_in_window;
      dec_below <= a_below;
      dec_beyond <= !a_in_window && !a_below;
    end else if (grant_b) begin
      dec_token <= rb_eof;
      dec_good <= rb_good;
      dec_src <= SRC_B;
      dec_len <= rb_len;
      dec_in_window <= b_in_window;
      dec_below <= b_below;
      dec_beyond <= !b_in_window && !b_below;
    end else begin
      dec_token <= 1'b0;
      dec_good <= 1'b1;
      dec_src <= SRC_REPLAY;
      dec_len <= rr_len;
      dec_in_window <= r_in_window;
      dec_below <= r_below;
      dec_beyond <= !r_in_window && !r_below;
    end
  end

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (grant_message),
    .test_enable (scan_en),
    .clk_gated   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    dec_data <= next_data;
  end

  // state of the requested slot
  assign sel_occupied = |(slot_occupied & dec_slot);
  assign sel_full = |(slot_full & dec_slot);
  assign sel_tag = |(slot_tag & dec_slot);
  assign sel_shadow = |(slot_shadow & dec_slot);
  assign sel_upper = |(slot_upper & dec_slot);
  assign sel_wide = |(slot_wide & dec_slot);
  assign sel_alt = |(slot_alt & dec_slot);
  assign any_occupied = |slot_occupied;

  // the spare of slot i is slot i xor 128, which is a spare while slot i has its alt bit set
  // a spare is placed only in the far half of the window, 128 sequences ahead of its owner
  assign partner_slot = {dec_slot[127:0], dec_slot[255:128]};
  assign partner_occupied = |(slot_occupied & partner_slot);
  assign sel_spare = |(slot_alt & partner_slot);
  assign partner_shadow = |(slot_shadow & partner_slot);
  assign partner_tag = |(slot_tag & partner_slot);
  assign spare_blocked = sel_spare && !partner_shadow;

  // a lane's pass flag commits its frame's pending slots in every cycle it is high
  assign pass_commit[0] = ra_pass && lane_a_rst_n;
  assign pass_commit[1] = rb_pass && lane_b_rst_n;
  assign sel_done = sel_full || (sel_occupied && pass_commit[sel_tag]);

  // the lap bit is not stored, because for every slot it equals head[8] xor (slot < head[7:0])
  assign lap_expected = head[8] ^ (dec_seq[7:0] < head[7:0]);
  assign lap_match = dec_seq[8] == lap_expected;

  // decision
  assign dec_lane_reset = (dec_src == SRC_A && !lane_a_rst_n) || (dec_src == SRC_B && !lane_b_rst_n);
  assign dec_message = dec_valid && !dec_token && !dec_lane_reset;
  assign dec_end = dec_valid && dec_token && !dec_lane_reset;
  assign head_write = reg_wr && reg_addr == ADDR_HEAD;
  assign tentative_candidate = dec_valid && !dec_token && resync && !tentative && (resync_start || dec_beyond);
  assign tentative_start = dec_message && resync && !tentative && !any_occupied && (resync_start || dec_beyond) && !head_write;
  assign drop_late = dec_message && !tentative_start && (dec_below || (dec_in_window && !lap_match));
  // a sequence of the next block that head's moves since the index stage brought into the window is decided as in
  // it, so a sequence beyond the window at the index stage is dropped as beyond unless it fits
  assign dec_next_block = dec_src == SRC_A ? dec_next_a : dec_src == SRC_B ? dec_next_b : dec_next_r;
  // a spare whose owner lives on it is kept, and a message for its own slot is dropped as beyond the window
  assign drop_beyond = dec_message && !tentative_start && ((dec_beyond && !dec_fits) ||
      (dec_fits && !sel_occupied && spare_blocked));
  assign dec_fits = dec_message && !tentative_start && (dec_in_window || dec_next_block) && lap_match;
  // a copy known to be good replaces a pending one, except at a tentative head, which only its own frame commits
  assign dec_passed = dec_src == SRC_REPLAY || pass_commit[dec_src[0]];
  assign at_tentative = tentative && dec_seq[7:0] == head[7:0];
  assign good_replace = dec_fits && sel_occupied && !sel_done && dec_passed && !at_tentative;
  assign write_primary = tentative_start || (dec_fits && !sel_occupied && !spare_blocked) || good_replace;
  assign shadow_room = sel_occupied && !sel_done && !sel_shadow && !sel_upper && !sel_alt;
  assign shadow_copy = dec_src != SRC_REPLAY && dec_src[0] != sel_tag;
  assign write_shadow = dec_fits && shadow_room && shadow_copy && !good_replace && !sel_wide && dec_len <= 7'd31;
  // a sequence that fits only through the next block takes no spare, since its offset against the index
  // stage's head says nothing of its place against head at the decision
  assign spare_copy = shadow_room && shadow_copy && dec_near && dec_in_window && !partner_occupied;
  assign write_spare = dec_fits && spare_copy && !good_replace && !write_shadow;
  assign write_slot = write_primary || write_shadow || write_spare;
  assign evict = write_primary && sel_spare;
  assign drop_duplicate = dec_fits && sel_occupied && !write_slot;
  assign loss_drop = drop_duplicate && !sel_done && !sel_shadow && dec_src != {1'b0, sel_tag};

  // end-of-frame tokens and lane resets
  assign end_commit[0] = (dec_end && dec_src == SRC_A && dec_good) || pass_commit[0];
  assign end_commit[1] = (dec_end && dec_src == SRC_B && dec_good) || pass_commit[1];
  assign end_cancel[0] = (dec_end && dec_src == SRC_A && !dec_good) || !lane_a_rst_n;
  assign end_cancel[1] = (dec_end && dec_src == SRC_B && !dec_good) || !lane_b_rst_n;
  assign tentative_commit = tentative && end_commit[tentative_tag];
  assign tentative_cancel = tentative && end_cancel[tentative_tag];
  assign clear_all = head_write || tentative_cancel;
  assign head_jump = clear_all || tentative_start;

  // state of a written slot, with a lane reset of the other line in the same cycle already applied
  always_comb begin
    new_full = 1'b0;
    new_tag = !dec_src[0];
    new_shadow = 1'b1;
    new_shadow_done = pass_commit[dec_src[0]];
    new_upper = 1'b0;
    new_wide = sel_wide;
    new_alt = write_spare;
    if (write_primary) begin
      new_full = dec_src == SRC_REPLAY || (pass_commit[dec_src[0]] && !tentative_start);
      new_tag = dec_src[0];
      new_shadow = 1'b0;
      new_shadow_done = 1'b0;
      new_wide = dec_len > 7'd32;
      new_alt = 1'b0;
    end else if (end_cancel[!dec_src[0]]) begin
      new_full = pass_commit[dec_src[0]];
      new_tag = dec_src[0];
      new_shadow = 1'b0;
      new_shadow_done = 1'b0;
      new_upper = !write_spare;
    end
  end

  // slot state
  assign head_onehot = 256'd1 << head[7:0];

  for (genvar i = 0; i < 256; i++) begin : g_slot
    logic occupied;
    logic full;
    logic tag;
    logic shadow;
    logic shadow_done;
    logic upper;
    logic wide;
    logic alt;
    logic own_commit;
    logic own_cancel;
    logic other_commit;
    logic other_cancel;

    always_comb begin
      occupied = slot_occupied[i];
      full = slot_full[i];
      tag = slot_tag[i];
      shadow = slot_shadow[i];
      shadow_done = slot_shadow_done[i];
      upper = slot_upper[i];
      wide = slot_wide[i];
      alt = slot_alt[i];

      own_commit = end_commit[tag];
      own_cancel = end_cancel[tag];
      other_commit = end_commit[!tag];
      other_cancel = end_cancel[!tag];

      // commit or cancel, with the shadow copy taking over when the first frame fails
      // a second copy held in the spare keeps its data there when it takes over
      // once its frame has passed, a cancel of its line belongs to a later frame or a reset
      if (occupied && !full) begin
        if (own_cancel) begin
          if (shadow && (shadow_done || !other_cancel)) begin
            tag = !tag;
            upper = !alt;
            full = shadow_done || other_commit;
          end else begin
            occupied = 1'b0;
            alt = 1'b0;
          end
          shadow = 1'b0;
          shadow_done = 1'b0;
        end else if (own_commit) begin
          full = 1'b1;
          alt = alt && !shadow;
          shadow = 1'b0;
          shadow_done = 1'b0;
        end else if (shadow && !shadow_done && other_cancel) begin
          shadow = 1'b0;
          shadow_done = 1'b0;
          alt = 1'b0;
        end else if (shadow && other_commit) begin
          shadow_done = 1'b1;
        end
      end

      // drain next, since commit and cancel never touch a full slot
      if (drain && head_onehot[i]) begin
        occupied = 1'b0;
        full = 1'b0;
        alt = 1'b0;
      end

      // a message written into the spare evicts it, and an owner that holds no copy of its own is lost
      if (evict && partner_slot[i] && alt) begin
        if (!shadow) begin
          occupied = 1'b0;
          full = 1'b0;
        end
        shadow = 1'b0;
        shadow_done = 1'b0;
        alt = 1'b0;
      end

      // the decision arrives late in the cycle and only picks the state prepared for it
      if (write_slot && dec_slot[i]) begin
        occupied = 1'b1;
        full = new_full;
        tag = new_tag;
        shadow = new_shadow;
        shadow_done = new_shadow_done;
        upper = new_upper;
        wide = new_wide;
        alt = new_alt;
      end

      next_occupied[i] = occupied;
      next_full[i] = full;
      next_tag[i] = tag;
      next_shadow[i] = shadow;
      next_shadow_done[i] = shadow_done;
      next_upper[i] = upper;
      next_wide[i] = wide;
      next_alt[i] = alt;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_all) begin
      slot_occupied <= '0;
      slot_full <= '0;
      slot_shadow <= '0;
      slot_shadow_done <= '0;
      slot_alt <= '0;
    end else begin
      slot_occupied <= next_occupied;
      slot_full <= next_full;
      slot_shadow <= next_shadow;
      slot_shadow_done <= next_shadow_done;
      slot_alt <= next_alt;
    end
  end

  // meaningful only while the slot is occupied
  always_ff @(posedge clk) begin
    slot_tag <= next_tag;
    slot_upper <= next_upper;
    slot_wide <= next_wide;
  end

  // write queue
  assign wq_push = write_slot;
  assign wq_pop = wq_count != 2'd0 && (!drain || drain_consume);
  assign new_mask[0] = !write_shadow;
  assign new_mask[1] = !write_shadow && dec_len > 7'd8;
  assign new_mask[2] = !write_shadow && dec_len > 7'd16;
  assign new_mask[3] = !write_shadow && dec_len > 7'd24;
  assign new_mask[4] = write_shadow || dec_len > 7'd32;
  assign new_mask[5] = write_shadow || dec_len > 7'd40;
  assign new_mask[6] = write_shadow || dec_len > 7'd48;
  assign new_mask[7] = write_shadow || dec_len > 7'd56;
  assign new_mask[8] = !write_shadow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_count <= 2'd0;
      wq_write_ptr <= 1'b0;
      wq_read_ptr <= 1'b0;
    end else begin
      wq_count <= wq_count + {1'b0, wq_push} - {1'b0, wq_pop};
      if (wq_push) begin
        wq_write_ptr <= !wq_write_ptr;
      end
      if (wq_pop) begin
        wq_read_ptr <= !wq_read_ptr;
      end
    end
  end

  // the entry under the write pointer is free or goes to the banks in this cycle, and it loads on every message
  assign queue_load[0] = dec_valid && !dec_token && !wq_write_ptr;
  assign queue_load[1] = dec_valid && !dec_token && wq_write_ptr;

  clock_gate u_queue_gate [1:0] (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .clk_gated   (queue_clk)
  );

  assign wq_new.slot = {dec_seq[7] ^ write_spare, dec_seq[6:0]};
  assign wq_new.mask = new_mask;
  assign wq_new.shadow = write_shadow;
  assign wq_new.meta = {now, dec_src, dec_len};
  assign wq_new.data = dec_data;

  always_ff @(posedge queue_clk[0]) begin
    wq_entry_0 <= wq_new;
  end

  always_ff @(posedge queue_clk[1]) begin
    wq_entry_1 <= wq_new;
  end

  assign wq_oldest = wq_read_ptr ? wq_entry_1 : wq_entry_0;
  assign wq_previous = wq_read_ptr ? wq_entry_0 : wq_entry_1;
  assign wq_head_write = wq_count == 2'd1 && wq_oldest.slot == read_slot;

  // banks: one drain read or the oldest queued write per cycle
  assign bank_addr = drain ? read_slot : wq_oldest.slot;

  for (genvar k = 0; k < 8; k++) begin : g_bank_port
    assign bank_we[k] = wq_pop && !drain && wq_oldest.mask[k];
    assign bank_ce[k] = drain || bank_we[k];
  end

  // a shadow copy goes to banks 4 to 7 and keeps its length in byte 31 of the slot
  for (genvar k = 0; k < 4; k++) begin : g_lower_data
    assign bank_wdata[k] = wq_oldest.data[64*k +: 64];
    assign bypass_wdata[k] = wq_previous.data[64*k +: 64];
  end

  for (genvar k = 4; k < 7; k++) begin : g_upper_data
    assign bank_wdata[k] = wq_oldest.shadow ? wq_oldest.data[64*(k-4) +: 64] : wq_oldest.data[64*k +: 64];
    assign bypass_wdata[k] = wq_previous.shadow ? wq_previous.data[64*(k-4) +: 64] : wq_previous.data[64*k +: 64];
  end

  assign bank_wdata[7] = wq_oldest.shadow ? {1'b0, wq_oldest.meta[6:0], wq_oldest.data[247:192]} : wq_oldest.data[511:448];
  assign bypass_wdata[7] = wq_previous.shadow ? {1'b0, wq_previous.meta[6:0], wq_previous.data[247:192]} : wq_previous.data[511:448];
  assign meta_we = wq_pop && !drain && wq_oldest.mask[8];
  assign meta_ce = drain || meta_we;

  sram_256x64 u_win_bank [7:0] (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata ({bank_wdata[7], bank_wdata[6], bank_wdata[5], bank_wdata[4], bank_wdata[3], bank_wdata[2], bank_wdata[1], bank_wdata[0]}),
    .rdata ({bank_rdata[7], bank_rdata[6], bank_rdata[5], bank_rdata[4], bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]})
  );

  sram_256x32 u_win_meta (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (meta_ce),
    .we    (meta_we),
    .addr  (bank_addr),
    .wdata (wq_oldest.meta),
    .rdata (meta_rdata)
  );

  // drain
  assign head_occupied = slot_occupied[head[7:0]];
  assign head_full = slot_full[head[7:0]];
  assign head_upper = slot_upper[head[7:0]];
  assign head_alt = slot_alt[head[7:0]];
  assign read_slot = {head[7] ^ head_alt, head[6:0]};
  assign record_busy = record_build || record_ready;

  // a credit is taken again in the cycle its dr_free arrives, so the loop from a drain read to the freed buffer
  // is two cycles and the two credits keep up with a run of one-word messages
  assign credit_ready = credits != 2'd0 || dr_free;
  assign drain_ready = head_full && credit_ready && !record_busy && !tentative;

  // bank schedule
  // queued writes land first, so that a backlog drains in the cycles that writes leave free and never stalls the
  // lanes. a head that has just become full, also one that a token commits as head moves onto it, or that has
  // waited DRAIN_WAIT_LIMIT cycles goes ahead of one queued write, and a drain read takes the one queued write of
  // its own slot from the register without landing it
  assign next_slot_full = slot_full[head[7:0] + 8'd1];
  assign head_fresh = head_full && !head_full_before;
  assign drain_first = head_fresh || drain_wait == DRAIN_WAIT_LIMIT || wq_head_write;
  assign drain = drain_ready && (wq_count == 2'd0 || (wq_count == 2'd1 && drain_first));
  assign drain_consume = drain && wq_head_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full_before <= 1'b0;
      drain_wait <= 2'd0;
    end else begin
      if (head_jump || skip_move) begin
        head_full_before <= 1'b1;
      end else if (drain) begin
        head_full_before <= next_slot_full;
      end else begin
        head_full_before <= head_full;
      end
      if (!drain_ready || drain) begin
        drain_wait <= 2'd0;
      end else if (drain_wait != DRAIN_WAIT_LIMIT) begin
        drain_wait <= drain_wait + 2'd1;
      end
    end
  end

  assign record_issue = record_ready && credit_ready;
  assign issue = drain || record_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
      drain_valid <= 1'b0;
    end else begin
      if (issue && !dr_free) begin
        credits <= credits - 2'd1;
      end else if (!issue && dr_free) begin
        credits <= credits + 2'd1;
      end
      drain_valid <= issue;
    end
  end

  // a consumed write has left the queue, but its register is loaded again at the earliest at the end of the next
  // cycle, as the entry behind the read pointer
  always_ff @(posedge clk) begin
    drain_gap <= record_issue;
    drain_upper <= head_upper;
    drain_seq <= record_issue ? record_first : head;
    for (int k = 0; k < 9; k++) begin
      drain_bypass[k] <= drain_consume && wq_oldest.mask[k];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank_word
    assign bank_word[k] = drain_bypass[k] ? bypass_wdata[k] : bank_rdata[k];
  end

  assign meta_word = drain_bypass[8] ? wq_previous.meta : meta_rdata;

  assign dr_valid = drain_valid;
  assign dr_gap = drain_gap;
  assign dr_seq = drain_seq;

  // bytes past the message are left as read, because out_stage sends only its words and trims the last one
  assign dr_data[511:256] = {bank_word[7], bank_word[6], bank_word[5], bank_word[4]};
  assign dr_data[255:64] = drain_upper ? {bank_word[7], bank_word[6], bank_word[5]} : {bank_word[3], bank_word[2], bank_word[1]};
  assign dr_arrival = meta_word[31:9];

  always_comb begin
    if (drain_gap) begin
      dr_data[63:0] = record_count;
      dr_len = 7'd0;
      dr_src = 2'd0;
    end else if (drain_upper) begin
      dr_data[63:0] = bank_word[4];
      dr_len = bank_word[7][62:56];
      dr_src = {1'b0, !meta_word[7]};
    end else begin
      dr_data[63:0] = bank_word[0];
      dr_len = meta_word[6:0];
      dr_src = meta_word[8:7];
    end
  end

  // gap timer
  assign gap_limit = gap_timeout == 32'd0 ? 32'd1 : gap_timeout;
  assign gap_run = skip_idle && !resync_start && !head_occupied && (any_occupied || beyond_seen) && !record_busy;
  assign gap_expired = gap_run && {1'b0, gap_count} + 33'd1 >= {1'b0, gap_limit};
  assign skip_move = skip_state == SKIP_APPLY && skip_found && skip_offset != 8'd0;
  assign head_move = head_jump || skip_move || drain;

  always_ff @(posedge clk) begin
    if (!rst_n || !gap_run || head_move) begin
      gap_count <= 32'd0;
    end else begin
      gap_count <= gap_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || head_move || skip_state == SKIP_APPLY) begin
      beyond_seen <= 1'b0;
    end else if (drop_beyond) begin
      beyond_seen <= 1'b1;
    end
  end

  // gap skip waits until no message is in the decision stage, then searches two cycles for the next occupied slot
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_after[g] = 4'(g) > head[7:4];
      group_at[g] = 4'(g) == head[7:4];
      offset_at_or_after[g] = 4'(g) >= head[3:0];
    end
    for (int i = 0; i < 256; i++) begin
      above_head[i] = group_after[i / 16] || (group_at[i / 16] && offset_at_or_after[i % 16]);
    end
  end

  assign occupied_above = slot_occupied & above_head;

  // a copy of head decided while the skip waits ends it, and no drain can then fall in the search
  always_ff @(posedge clk) begin
    if (!rst_n || head_write) begin
      skip_state <= SKIP_IDLE;
    end else begin
      case (skip_state)
        SKIP_IDLE: begin
          if (gap_expired) begin
            skip_state <= SKIP_WAIT;
          end
        end
        SKIP_WAIT: begin
          if (head_occupied) begin
            skip_state <= SKIP_IDLE;
          end else if (!dec_valid || dec_token) begin
            skip_state <= SKIP_PICK;
          end
        end
        SKIP_PICK: begin
          skip_state <= SKIP_APPLY;
        end
        default: begin
          skip_state <= SKIP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      scan_above_any[g] <= |occupied_above[16*g +: 16];
      scan_above_first[g] <= lowest_set(occupied_above[16*g +: 16]);
      scan_all_any[g] <= |slot_occupied[16*g +: 16];
      scan_all_first[g] <= lowest_set(slot_occupied[16*g +: 16]);
    end
  end

  always_comb begin
    if (scan_above_any != 16'd0) begin
      pick_group = lowest_set(scan_above_any);
      pick_slot = {pick_group, scan_above_first[pick_group]};
    end else begin
      pick_group = lowest_set(scan_all_any);
      pick_slot = {pick_group, scan_all_first[pick_group]};
    end
  end

  always_ff @(posedge clk) begin
    if (skip_state == SKIP_PICK) begin
      skip_found <= scan_all_any != 16'd0;
      skip_offset <= pick_slot - head[7:0];
    end
  end

  // head and resync
  assign head_step = head + (skip_state == SKIP_APPLY ? {56'd0, skip_offset} : 64'd1);
  assign head_low_step = {1'b0, head[7:0]} + {1'b0, skip_state == SKIP_APPLY ? skip_offset : 8'd1};
  assign head_lapped = (skip_move || drain) && head_low_step[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 64'd0;
    end else if (head_write) begin
      head <= reg_wdata;
    end else if (tentative_cancel) begin
      head <= tentative_old;
    end else if (tentative_start) begin
      head <= dec_seq;
    end else if (skip_move || drain) begin
      head <= head_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync <= 1'b1;
      resync_start <= 1'b1;
      tentative <= 1'b0;
    end else if (head_write) begin
      resync <= 1'b0;
      resync_start <= 1'b0;
      tentative <= 1'b0;
    end else begin
      if (tentative_start && dec_src == SRC_REPLAY) begin
        resync <= 1'b0;
        resync_start <= 1'b0;
      end else if (tentative_start) begin
        tentative <= 1'b1;
      end
      if (tentative_commit) begin
        resync <= 1'b0;
        resync_start <= 1'b0;
        tentative <= 1'b0;
      end
      if (tentative_cancel) begin
        tentative <= 1'b0;
      end
      if (drain || skip_move) begin
        resync <= 1'b0;
      end
      if (skip_state == SKIP_APPLY && !skip_found) begin
        resync <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tentative_start) begin
      tentative_tag <= dec_src[0];
      tentative_old <= head;
    end
  end

  // the gap record is built one cycle after head moves and goes out ahead of any drain
  assign record_arm = (!resync_start && (tentative_commit || (tentative_start && dec_src == SRC_REPLAY))) || skip_move;
  assign record_arm_first = tentative_commit ? tentative_old : head;

  always_ff @(posedge clk) begin
    if (!rst_n || head_write) begin
      record_build <= 1'b0;
      record_ready <= 1'b0;
    end else begin
      record_build <= record_arm;
      if (record_build) begin
        record_ready <= 1'b1;
      end else if (record_issue) begin
        record_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_arm) begin
      record_first <= record_arm_first;
    end
    if (record_build) begin
      record_count <= head - record_first;
    end
  end

  // copies dropped against a pending slot whose frame is then cancelled
  // an evicted spare counts as a copy dropped against its owner, 128 sequences back
  assign loss_here[0] = (loss_drop && !sel_tag) || (evict && !partner_tag);
  assign loss_here[1] = (loss_drop && sel_tag) || (evict && partner_tag);
  assign loss_seq = evict ? dec_seq_back : dec_seq;

  for (genvar t = 0; t < 2; t++) begin : g_loss
    // nine bits of the sequence order the drops, because the slots of one frame stay pending together in one window
    assign loss_offset[t] = loss_seq[8:0] - loss_first[t][8:0];

    always_comb begin
      loss_first_next[t] = loss_first[t];
      loss_extent_next[t] = loss_extent[t];
      if (!loss_held[t]) begin
        loss_first_next[t] = loss_seq;
        loss_extent_next[t] = 8'd0;
      end else if (loss_offset[t][8]) begin
        loss_first_next[t] = loss_seq;
        loss_extent_next[t] = loss_extent[t] - loss_offset[t][7:0];
      end else if (loss_offset[t][7:0] > loss_extent[t]) begin
        loss_extent_next[t] = loss_offset[t][7:0];
      end
    end

    assign loss_report[t] = end_cancel[t] && (loss_held[t] || loss_here[t]) && (!loss_pending[t] || loss_sent[t]);

    // clearing the window frees the slots behind every record, and only a record reported in that cycle is sent
    always_ff @(posedge clk) begin
      if (!rst_n || clear_all || end_commit[t] || end_cancel[t]) begin
        loss_held[t] <= 1'b0;
      end else if (loss_here[t]) begin
        loss_held[t] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (loss_here[t]) begin
        loss_first[t] <= loss_first_next[t];
        loss_extent[t] <= loss_extent_next[t];
      end
    end

    always_ff @(posedge clk) begin
      if (loss_report[t]) begin
        report_first[t] <= loss_here[t] ? loss_first_next[t] : loss_first[t];
        report_extent[t] <= loss_here[t] ? loss_extent_next[t] : loss_extent[t];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loss_pending[t] <= 1'b0;
      end else if (loss_report[t]) begin
        loss_pending[t] <= 1'b1;
      end else if (loss_sent[t]) begin
        loss_pending[t] <= 1'b0;
      end
    end
  end

  // events, one a cycle
  assign send_gap_event = gap_event_pending;
  assign loss_sent[0] = !gap_event_pending && loss_pending[0];
  assign loss_sent[1] = !gap_event_pending && !loss_pending[0] && loss_pending[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_event_pending <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      if (record_build) begin
        gap_event_pending <= 1'b1;
      end else if (send_gap_event) begin
        gap_event_pending <= 1'b0;
      end
      evt_valid <= send_gap_event || loss_sent != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (send_gap_event) begin
      evt_type <= EVT_GAP;
      evt_info <= record_count[63:32] != 32'd0 ? 32'hFFFF_FFFF : record_count[31:0];
      evt_seq <= record_first;
    end else if (loss_sent[0]) begin
      evt_type <= EVT_CANCEL_LOSS;
      evt_info <= {23'd0, {1'b0, report_extent[0]} + 9'd1};
      evt_seq <= report_first[0];
    end else begin
      evt_type <= EVT_CANCEL_LOSS;
      evt_info <= {23'd0, {1'b0, report_extent[1]} + 9'd1};
      evt_seq <= report_first[1];
    end
  end

  // statistics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_accepted <= 1'b0;
      stat_duplicate <= 1'b0;
      stat_late <= 1'b0;
      stat_beyond <= 1'b0;
      stat_gap <= 1'b0;
      stat_cancel_loss <= 1'b0;
      stat_shadow <= 1'b0;
    end else begin
      stat_accepted <= write_slot;
      stat_duplicate <= drop_duplicate;
      stat_late <= drop_late;
      stat_beyond <= drop_beyond;
      stat_gap <= record_issue;
      stat_cancel_loss <= loss_sent != 2'b00;
      stat_shadow <= drain && (head_upper || head_alt);
    end
  end

  // cycle count and host registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 23'd0;
    end else begin
      now <= now + 23'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_timeout <= 32'd4096;
    end else if (reg_wr && reg_addr == ADDR_GAP_TIMEOUT) begin
      gap_timeout <= reg_wdata[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 64'd0;
    end else begin
      reg_ack <= (reg_wr || reg_rd) && (reg_addr == ADDR_GAP_TIMEOUT || reg_addr == ADDR_HEAD);
      if (reg_rd && reg_addr == ADDR_GAP_TIMEOUT) begin
        reg_rdata <= {32'd0, gap_timeout};
      end else if (reg_rd && reg_addr == ADDR_HEAD) begin
        reg_rdata <= head;
      end else begin
        reg_rdata <= 64'd0;
      end
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(wq_count == 2'd2 && wq_push && !wq_pop));
  assert property (@(posedge clk) disable iff (!rst_n) !(drain && wq_count == 2'd2));
  assert property (@(posedge clk) disable iff (!rst_n) !(drain_consume && wq_push && wq_write_ptr == wq_read_ptr));
  assert property (@(posedge clk) disable iff (!rst_n) !(issue && credits == 2'd0 && !dr_free));
  assert property (@(posedge clk) disable iff (!rst_n) !(credits == 2'd2 && dr_free));
  assert property (@(posedge clk) disable iff (!rst_n) !(drain && record_issue));
  assert property (@(posedge clk) disable iff (!rst_n) !(record_arm && (record_busy || gap_event_pending)));
  assert property (@(posedge clk) disable iff (!rst_n) !(skip_move && slot_occupied[head[7:0]]));
  assert property (@(posedge clk) disable iff (!rst_n) !(drain && (skip_state == SKIP_PICK || skip_state == SKIP_APPLY)));
  assert property (@(posedge clk) disable iff (!rst_n) !(write_slot && drain && dec_seq[7:0] == head[7:0]));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({write_primary, write_shadow, write_spare}));
  assert property (@(posedge clk) disable iff (!rst_n) !(ra_pass && dec_end && dec_src == SRC_A));
  assert property (@(posedge clk) disable iff (!rst_n) !(rb_pass && dec_end && dec_src == SRC_B));

endmodule
