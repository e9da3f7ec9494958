module tcp_reassembly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        a_valid,
  input  logic [31:0] a_data,
  input  logic [3:0]  a_keep,
  input  logic        a_sop,
  input  logic        a_eop,
  input  logic        a_good,
  input  logic [2:0]  a_session,
  input  logic [31:0] a_seq,
  output logic        a_ready,
  input  logic        b_valid,
  input  logic [31:0] b_data,
  input  logic [3:0]  b_keep,
  input  logic        b_sop,
  input  logic        b_eop,
  input  logic        b_good,
  input  logic [2:0]  b_session,
  input  logic [31:0] b_seq,
  output logic        b_ready,
  output logic [31:0] expected [8],
  input  logic [31:0] base [8],
  output logic [7:0]  session_restart,
  input  logic [7:0]  parse_error,
  input  logic        rd_req,
  input  logic [2:0]  rd_session,
  input  logic [7:0]  rd_addr,
  output logic        rd_grant,
  output logic [63:0] rd_data,
  output logic        evt_valid,
  output logic [7:0]  evt_type,
  output logic [31:0] evt_info,
  output logic [63:0] evt_seq,
  output logic        stat_segment,
  output logic        stat_dropped,
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [15:0] reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [63:0] reg_rdata,
  output logic        reg_ack
);

  // a position is a byte sequence minus the expected sequence of its session, 14 bits signed.
  // the first position of a segment is clamped to -4096..4095, and a segment writes nothing
  // from its byte 4088 on, so no far or overlong segment can land inside the window. no
  // segment that passes the frame check is that long.
  localparam logic [11:0] WINDOW = 12'd2048;

  // ports as arrays
  logic        in_valid   [2];
  logic [31:0] in_data    [2];
  logic [3:0]  in_keep    [2];
  logic        in_sop     [2];
  logic        in_eop     [2];
  logic        in_good    [2];
  logic [2:0]  in_session [2];
  logic [31:0] in_seq     [2];
  logic        in_ready   [2];

  assign in_valid[0]   = a_valid;
  assign in_data[0]    = a_data;
  assign in_keep[0]    = a_keep;
  assign in_sop[0]     = a_sop;
  assign in_eop[0]     = a_eop;
  assign in_good[0]    = a_good;
  assign in_session[0] = a_session;
  assign in_seq[0]     = a_seq;
  assign a_ready       = in_ready[0];

  assign in_valid[1]   = b_valid;
  assign in_data[1]    = b_data;
  assign in_keep[1]    = b_keep;
  assign in_sop[1]     = b_sop;
  assign in_eop[1]     = b_eop;
  assign in_good[1]    = b_good;
  assign in_session[1] = b_session;
  assign in_seq[1]     = b_seq;
  assign b_ready       = in_ready[1];

  // session state
  logic [1:0]  held_count [8];
  logic [11:0] held_start [8][2];
  logic [11:0] held_end   [8][2];
  logic [7:0]  restart_now;
  logic [7:0]  restart_late;

  // segment of each port
  logic [2:0]  seg_session        [2];
  logic [31:0] seg_seq            [2];
  logic [31:0] seg_first_seq      [2];
  logic [13:0] seg_first_position [2];
  logic [11:0] seg_count          [2];
  logic [13:0] seg_last           [2];
  logic [11:0] seg_limit          [2];
  logic        seg_cut            [2];
  logic        seg_void           [2];
  logic        seg_far            [2];
  logic        seg_good           [2];
  logic        closing            [2];
  logic        spill_pending      [2];
  logic [63:0] partial_data       [2];
  logic [7:0]  partial_keep       [2];

  // input stage
  logic        ready_base    [2];
  logic        take          [2];
  logic [2:0]  word_offset   [2];
  logic [31:0] word_seq      [2];
  logic [11:0] word_before   [2];
  logic [2:0]  word_count    [2];
  logic [11:0] word_total    [2];
  logic [95:0] wide_data     [2];
  logic [11:0] wide_keep     [2];
  logic [63:0] low_data      [2];
  logic [7:0]  low_keep      [2];
  logic        low_done      [2];
  logic        spill         [2];
  logic        load_input    [2];
  logic        load_spill    [2];

  // check stage
  logic        check_valid    [2];
  logic        check_last     [2];
  logic [7:0]  check_addr     [2];
  logic [63:0] check_data     [2];
  logic [7:0]  check_keep     [2];
  logic [12:0] check_offset   [2];
  logic [7:0]  over_limit     [2];
  logic [7:0]  writable       [2];
  logic        check_free     [2];

  // access stage
  logic        access_valid [2];
  logic        access_last  [2];
  logic [7:0]  access_addr  [2];
  logic [63:0] access_data  [2];
  logic [7:0]  access_mask  [2];
  logic        access_full  [2];
  logic        access_empty [2];
  logic        access_merge [2];
  logic        access_cut   [2];
  logic [11:0] access_limit [2];
  logic        access_hold  [2];
  logic        access_go    [2];
  logic        access_done  [2];
  logic        access_free  [2];
  logic        ring_use     [2];
  logic        commit_wait  [2];

  // segment start, one port at a time
  logic        start_port;
  logic [2:0]  start_session;
  logic [31:0] start_seq;
  logic [13:0] start_position;
  logic [11:0] start_limit;

  // limit of each segment in progress
  logic [11:0] follow_limit [2];

  // segment end, one port at a time
  logic        end_port;
  logic        end_commit;
  logic [2:0]  end_session;
  logic        apply;
  logic        covering;
  logic [11:0] addend;
  logic [1:0]  new_count;
  logic [11:0] new_start [2];
  logic [11:0] new_end   [2];
  logic        drop;
  logic        from_first;

  // segment end applied in the next cycle
  logic        update_pending;
  logic        update_apply;
  logic        update_good;
  logic        update_port;
  logic [2:0]  update_session;
  logic        update_covering;
  logic [11:0] update_addend;
  logic [1:0]  update_count;
  logic [11:0] update_start [2];
  logic [11:0] update_end   [2];
  logic        update_drop;
  logic        update_from_first;
  logic        update_now;
  logic [31:0] update_sum;

  // rings
  logic        ring_ce    [8];
  logic        ring_we    [8];
  logic [7:0]  ring_addr  [8];
  logic [63:0] ring_wdata [8];
  logic [63:0] ring_rdata [8];
  logic [7:0]  ring_busy;
  logic [2:0]  rd_session_q;

  // registers
  logic        selected;
  logic [2:0]  reg_session;

  // bytes of a ring word whose position is at or beyond the boundary
  function automatic logic [7:0] from_boundary(input logic [13:0] first, input logic [12:0] offset, input logic [11:0] boundary);
    logic [13:0] difference;
    difference = first + {offset[12], offset} - {2'b00, boundary};
    for (int b = 0; b < 8; b++) begin
      from_boundary[b] = !difference[13] || (&difference[13:3] && 4'(b) + {1'b0, difference[2:0]} >= 4'd8);
    end
  endfunction

  function automatic logic [63:0] byte_mask(input logic [7:0] mask);
    for (int b = 0; b < 8; b++) begin
      byte_mask[8*b +: 8] = {8{mask[b]}};
    end
  endfunction

  // register access
  assign selected    = reg_addr[15:5] == 11'h010 && reg_addr[1];
  assign reg_session = reg_addr[4:2];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      restart_now[s] = reg_wr && selected && !reg_addr[0] && reg_session == 3'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
      session_restart <= '0;
      restart_late    <= '0;
    end else begin
      reg_ack         <= (reg_rd || reg_wr) && selected;
      session_restart <= restart_now;
      restart_late    <= session_restart;
      if (reg_rd && selected && reg_addr[0]) begin
        reg_rdata <= {base[reg_session], 29'h0, held_count[reg_session], parse_error[reg_session]};
      end else if (reg_rd && selected) begin
        reg_rdata <= {32'h0, expected[reg_session]};
      end else begin
        reg_rdata <= '0;
      end
    end
  end

  // segment start
  // both ports share the start arithmetic. port A goes first, and a start on port B in
  // the same cycle waits for the next one.
  always_comb begin
    logic [31:0] distance;
    logic [31:0] lag;

    start_port    = !(in_valid[0] && in_sop[0] && ready_base[0]);
    start_session = in_session[start_port];
    start_seq     = in_seq[start_port];

    distance = start_seq - expected[start_session];
    if (!distance[31]) begin
      start_position = distance[31:12] == '0 ? distance[13:0] : 14'h0fff;
    end else begin
      start_position = &distance[31:12] ? distance[13:0] : 14'h3000;
    end

    // base can still hold the old parse position for two cycles after a restart
    lag = base[start_session] - expected[start_session];
    if (session_restart[start_session] || restart_late[start_session] || !lag[31]) begin
      start_limit = WINDOW;
    end else if (&lag[31:11]) begin
      start_limit = {1'b0, lag[10:0]};
    end else begin
      start_limit = '0;
    end
  end

  // limit in progress
  // expected never runs more than 2048 bytes ahead of base, so the low 12 bits of the
  // difference are exact. the limit reaches the check stage a cycle late, which can only
  // lower it, because base only grows while a segment streams in.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [2:0]  s;
      logic [11:0] lag;
      s   = seg_session[p];
      lag = base[s][11:0] - expected[s][11:0];
      if (session_restart[s] || restart_late[s] || !lag[11]) begin
        follow_limit[p] = WINDOW;
      end else begin
        follow_limit[p] = {1'b0, lag[10:0]};
      end
    end
  end

  // input stage
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      word_offset[p] = in_sop[p] ? in_seq[p][2:0] : seg_seq[p][2:0];
      word_seq[p]    = in_sop[p] ? in_seq[p] : seg_seq[p];
      word_before[p] = in_sop[p] ? 12'd0 : seg_count[p];
      word_count[p]  = in_keep[p][3] ? 3'd4 : in_keep[p][2] ? 3'd3 : in_keep[p][1] ? 3'd2 : {2'b00, in_keep[p][0]};
      word_total[p]  = word_before[p] + 12'(word_count[p]);

      wide_data[p] = {64'h0, in_data[p]} << {word_offset[p], 3'b000};
      wide_keep[p] = {8'h0, in_keep[p]} << word_offset[p];
      low_keep[p]  = (in_sop[p] ? 8'h00 : partial_keep[p]) | wide_keep[p][7:0];
      for (int b = 0; b < 8; b++) begin
        low_data[p][8*b +: 8] = wide_keep[p][b] ? wide_data[p][8*b +: 8] : partial_data[p][8*b +: 8];
      end
      low_done[p] = wide_keep[p][7];
      spill[p]    = |wide_keep[p][11:8];

      in_ready[p]   = ready_base[p] && !(in_sop[p] && start_port != 1'(p));
      take[p]       = in_valid[p] && in_ready[p];
      load_input[p] = take[p] && (low_done[p] || in_eop[p]);
      load_spill[p] = spill_pending[p] && check_free[p];
    end
  end

  // check stage: which bytes of the word may be written
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [2:0]  s;
      logic [13:0] first;
      logic [12:0] offset;
      logic [7:0]  held;
      s      = seg_session[p];
      first  = seg_first_position[p];
      offset = check_offset[p];
      held   = '0;
      for (int k = 0; k < 2; k++) begin
        if (held_count[s] > 2'(k)) begin
          held = held | (from_boundary(first, offset, held_start[s][k]) & ~from_boundary(first, offset, held_end[s][k]));
        end
      end
      over_limit[p] = check_keep[p] & from_boundary(first, offset, seg_limit[p]);
      writable[p]   = check_keep[p] & from_boundary(first, offset, 12'd0) & ~over_limit[p] & ~held;
      if (seg_void[p] || seg_far[p] || seg_cut[p] || (access_valid[p] && access_cut[p])) begin
        writable[p] = '0;
      end
      check_free[p] = !check_valid[p] || access_free[p];
      ready_base[p] = !closing[p] && check_free[p];
    end
  end

  // access stage
  // a port that has read a word for a merge writes it back in the next cycle, ahead of
  // everything else, because the ring output holds the word only until the next access.
  // both ports reach one session only when the host moves a session to the other line.
  assign access_hold[0] = access_valid[1] && access_merge[1] && seg_session[0] == seg_session[1];
  assign access_hold[1] = access_valid[0] && !access_merge[1] && seg_session[0] == seg_session[1];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      access_go[p]   = access_valid[p] && !access_hold[p];
      ring_use[p]    = access_go[p] && !access_empty[p];
      access_done[p] = access_go[p] && (access_empty[p] || access_full[p] || access_merge[p]);
      access_free[p] = !access_valid[p] || access_done[p];
    end
  end

  // ring ports
  // a full write has every bit of its mask set, so the merge serves it too
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic        port0;
      logic        port1;
      logic [63:0] data;
      logic [63:0] mask;
      port0         = ring_use[0] && seg_session[0] == 3'(s);
      port1         = ring_use[1] && seg_session[1] == 3'(s);
      data          = port1 ? access_data[1] : access_data[0];
      mask          = byte_mask(port1 ? access_mask[1] : access_mask[0]);
      ring_ce[s]    = port0 || port1 || (rd_grant && rd_session == 3'(s));
      ring_we[s]    = (port0 && (access_full[0] || access_merge[0])) || (port1 && (access_full[1] || access_merge[1]));
      ring_addr[s]  = port0 ? access_addr[0] : port1 ? access_addr[1] : rd_addr;
      ring_wdata[s] = (data & mask) | (ring_rdata[s] & ~mask);
    end
  end

  sram_256x64 u_seg_mem [8] (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (ring_ce),
    .we    (ring_we),
    .addr  (ring_addr),
    .wdata (ring_wdata),
    .rdata (ring_rdata)
  );

  // a held port also denies the read, which keeps the grant off the hold logic.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      ring_busy[s] = (access_valid[0] && !access_empty[0] && seg_session[0] == 3'(s))
                     || (access_valid[1] && !access_empty[1] && seg_session[1] == 3'(s));
    end
  end

  assign rd_grant = rd_req && !ring_busy[rd_session];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_session_q <= '0;
    end else if (rd_grant) begin
      rd_session_q <= rd_session;
    end
  end

  assign rd_data = ring_rdata[rd_session_q];

  // segment end
  // the end is decided after the last word of the segment is in the ring and applied in
  // the next cycle, so the reparser never reads a byte below expected before it is written.
  // the port takes no new segment until then.
  assign end_port    = !commit_wait[0];
  assign end_commit  = commit_wait[0] || commit_wait[1];
  assign end_session = seg_session[end_port];

  always_comb begin
    logic [13:0] first;
    logic [13:0] last;
    logic [11:0] limit;
    logic [1:0]  count;
    logic [11:0] start0;
    logic [11:0] end0;
    logic [11:0] start1;
    logic [11:0] end1;
    logic [11:0] clipped;
    logic        beyond;
    logic        ahead;
    logic [11:0] advance;
    logic        absorb0;
    logic        absorb1;
    logic        touch0;
    logic        touch1;
    logic        third;

    first  = seg_first_position[end_port];
    last   = seg_last[end_port];
    limit  = seg_limit[end_port];
    count  = held_count[end_session];
    start0 = held_start[end_session][0];
    end0   = held_end[end_session][0];
    start1 = held_start[end_session][1];
    end1   = held_end[end_session][1];

    beyond   = !last[13] && last > {2'b00, limit};
    clipped  = beyond ? limit : last[11:0];
    covering = (first[13] || first == '0) && !last[13] && last != '0;
    ahead    = !first[13] && first != '0 && last != first;

    advance    = '0;
    touch0     = 1'b0;
    touch1     = 1'b0;
    third      = 1'b0;
    from_first = 1'b0;
    new_count  = count;
    new_start  = '{start0, start1};
    new_end    = '{end0, end1};
    drop       = 1'b0;

    // held ranges never touch each other, so a segment that reaches the second range has
    // also passed the first, and both tests can look at the segment end alone.
    absorb0 = count != 2'd0 && start0 <= clipped;
    absorb1 = count == 2'd2 && start1 <= clipped;

    if (covering) begin
      // expected moves to the segment end, then over the held ranges it reaches
      if (absorb1) begin
        advance = end1 > clipped ? end1 : clipped;
      end else if (absorb0) begin
        advance = end0 > clipped ? end0 : clipped;
      end else begin
        advance = clipped;
      end
      if (absorb1) begin
        new_count = 2'd0;
      end else if (absorb0) begin
        new_count    = count - 2'd1;
        new_start[0] = start1 - advance;
        new_end[0]   = end1 - advance;
      end else begin
        new_start[0] = start0 - advance;
        new_end[0]   = end0 - advance;
        new_start[1] = start1 - advance;
        new_end[1]   = end1 - advance;
      end
      drop = beyond;
    end else if (ahead && first >= {2'b00, limit}) begin
      drop       = 1'b1;
      from_first = 1'b1;
    end else if (ahead) begin
      // a held range that touches or overlaps the new one is merged with it
      touch0 = count != 2'd0 && first[11:0] <= end0 && start0 <= clipped;
      touch1 = count == 2'd2 && first[11:0] <= end1 && start1 <= clipped;
      third  = count == 2'd2 && !touch0 && !touch1;
      if (count == 2'd0) begin
        new_count    = 2'd1;
        new_start[0] = first[11:0];
        new_end[0]   = clipped;
      end else if (touch0 && touch1) begin
        new_count    = 2'd1;
        new_start[0] = first[11:0] < start0 ? first[11:0] : start0;
        new_end[0]   = clipped > end1 ? clipped : end1;
      end else if (touch0) begin
        new_start[0] = first[11:0] < start0 ? first[11:0] : start0;
        new_end[0]   = clipped > end0 ? clipped : end0;
      end else if (touch1) begin
        new_start[1] = first[11:0] < start1 ? first[11:0] : start1;
        new_end[1]   = clipped > end1 ? clipped : end1;
      end else if (count == 2'd1 && clipped < start0) begin
        new_count    = 2'd2;
        new_start[0] = first[11:0];
        new_end[0]   = clipped;
        new_start[1] = start0;
        new_end[1]   = end0;
      end else if (count == 2'd1) begin
        new_count    = 2'd2;
        new_start[1] = first[11:0];
        new_end[1]   = clipped;
      end
      drop       = third || beyond;
      from_first = third;
    end

    // held ranges never end beyond the limit, so a covering segment cut at the limit
    // advances exactly to it, and one adder gives both the new expected and the drop.
    addend = covering ? advance : limit;
    apply  = end_commit && seg_good[end_port] && !seg_void[end_port] && !seg_far[end_port] && !restart_now[end_session];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending    <= 1'b0;
      update_apply      <= 1'b0;
      update_good       <= 1'b0;
      update_port       <= 1'b0;
      update_session    <= '0;
      update_covering   <= 1'b0;
      update_addend     <= '0;
      update_count      <= '0;
      update_start      <= '{12'd0, 12'd0};
      update_end        <= '{12'd0, 12'd0};
      update_drop       <= 1'b0;
      update_from_first <= 1'b0;
    end else begin
      update_pending <= end_commit;
      update_apply   <= apply;
      if (end_commit) begin
        update_good       <= seg_good[end_port];
        update_port       <= end_port;
        update_session    <= end_session;
        update_covering   <= covering;
        update_addend     <= addend;
        update_count      <= new_count;
        update_start      <= new_start;
        update_end        <= new_end;
        update_drop       <= drop;
        update_from_first <= from_first;
      end
    end
  end

  assign update_now = update_apply && !restart_now[update_session];
  assign update_sum = expected[update_session] + 32'(update_addend);

  // session state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        expected[s]   <= '0;
        held_count[s] <= '0;
        held_start[s] <= '{12'd0, 12'd0};
        held_end[s]   <= '{12'd0, 12'd0};
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (restart_now[s]) begin
          expected[s]   <= reg_wdata[31:0];
          held_count[s] <= '0;
        end else if (update_now && update_session == 3'(s)) begin
          if (update_covering) begin
            expected[s] <= update_sum;
          end
          held_count[s] <= update_count;
          held_start[s] <= update_start;
          held_end[s]   <= update_end;
        end
      end
    end
  end

  // port pipelines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        seg_session[p]        <= '0;
        seg_seq[p]            <= '0;
        seg_first_seq[p]      <= '0;
        seg_first_position[p] <= '0;
        seg_count[p]          <= '0;
        seg_last[p]           <= '0;
        seg_limit[p]          <= '0;
        seg_cut[p]            <= 1'b0;
        seg_void[p]           <= 1'b1;
        seg_far[p]            <= 1'b0;
        seg_good[p]           <= 1'b0;
        closing[p]            <= 1'b0;
        spill_pending[p]      <= 1'b0;
        partial_data[p]       <= '0;
        partial_keep[p]       <= '0;
        check_valid[p]        <= 1'b0;
        check_last[p]         <= 1'b0;
        check_addr[p]         <= '0;
        check_data[p]         <= '0;
        check_keep[p]         <= '0;
        check_offset[p]       <= '0;
        access_valid[p]       <= 1'b0;
        access_last[p]        <= 1'b0;
        access_addr[p]        <= '0;
        access_data[p]        <= '0;
        access_mask[p]        <= '0;
        access_full[p]        <= 1'b0;
        access_empty[p]       <= 1'b0;
        access_merge[p]       <= 1'b0;
        access_cut[p]         <= 1'b0;
        access_limit[p]       <= '0;
        commit_wait[p]        <= 1'b0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        // segment context
        seg_last[p] <= seg_first_position[p] + {2'b00, seg_count[p]};
        if (take[p]) begin
          seg_seq[p]   <= word_seq[p] + 32'(word_count[p]);
          seg_count[p] <= word_total[p];
          seg_far[p]   <= (seg_far[p] && !in_sop[p]) || &word_before[p][11:3];
        end
        if (take[p] && in_sop[p]) begin
          seg_session[p]        <= in_session[p];
          seg_first_seq[p]      <= in_seq[p];
          seg_first_position[p] <= start_position;
          seg_void[p]           <= restart_now[in_session[p]];
        end else if (restart_now[seg_session[p]] || (end_commit && end_port == 1'(p))) begin
          seg_void[p] <= 1'b1;
        end

        // the limit stops at the first refused byte, so the segment writes one range. the stop
        // is taken from the access stage, which holds the limit that its word met, to keep the
        // check stage's compare off this path.
        if (take[p] && in_sop[p]) begin
          seg_limit[p] <= start_limit;
          seg_cut[p]   <= 1'b0;
        end else if (!seg_cut[p] && access_valid[p] && access_cut[p]) begin
          seg_limit[p] <= access_limit[p];
          seg_cut[p]   <= 1'b1;
        end else if (!seg_cut[p]) begin
          seg_limit[p] <= follow_limit[p];
        end
        if (take[p] && in_eop[p]) begin
          seg_good[p] <= in_good[p];
          closing[p]  <= 1'b1;
        end else if (update_pending && update_port == 1'(p)) begin
          closing[p] <= 1'b0;
        end

        // partial ring word
        if (take[p] && low_done[p]) begin
          partial_data[p] <= {32'h0, wide_data[p][95:64]};
          partial_keep[p] <= {4'h0, wide_keep[p][11:8]};
        end else if (take[p] && in_eop[p]) begin
          partial_keep[p] <= '0;
        end else if (take[p]) begin
          partial_data[p] <= low_data[p];
          partial_keep[p] <= low_keep[p];
        end else if (load_spill[p]) begin
          partial_keep[p] <= '0;
        end
        if (take[p] && in_eop[p] && spill[p]) begin
          spill_pending[p] <= 1'b1;
        end else if (load_spill[p]) begin
          spill_pending[p] <= 1'b0;
        end

        // check stage
        if (load_input[p]) begin
          check_valid[p]    <= 1'b1;
          check_last[p]     <= in_eop[p] && !spill[p];
          check_addr[p]     <= word_seq[p][10:3];
          check_data[p]     <= low_data[p];
          check_keep[p]     <= low_keep[p];
          check_offset[p]   <= {1'b0, word_before[p]} - 13'(word_offset[p]);
        end else if (load_spill[p]) begin
          check_valid[p]    <= 1'b1;
          check_last[p]     <= 1'b1;
          check_addr[p]     <= seg_seq[p][10:3];
          check_data[p]     <= partial_data[p];
          check_keep[p]     <= partial_keep[p];
          check_offset[p]   <= {1'b0, seg_count[p]} - 13'(seg_seq[p][2:0]);
        end else if (access_free[p]) begin
          check_valid[p] <= 1'b0;
        end

        // access stage
        if (check_valid[p] && access_free[p]) begin
          access_valid[p] <= 1'b1;
          access_last[p]  <= check_last[p];
          access_addr[p]  <= check_addr[p];
          access_data[p]  <= check_data[p];
          access_mask[p]  <= writable[p];
          access_full[p]  <= &writable[p];
          access_empty[p] <= ~|writable[p];
          access_merge[p] <= 1'b0;
          access_cut[p]   <= |over_limit[p];
          access_limit[p] <= seg_limit[p];
        end else if (access_done[p]) begin
          access_valid[p] <= 1'b0;
          access_merge[p] <= 1'b0;
        end else if (ring_use[p]) begin
          access_merge[p] <= 1'b1;
        end

        // waiting for the shared segment end
        if (access_done[p] && access_last[p]) begin
          commit_wait[p] <= 1'b1;
        end else if (end_commit && end_port == 1'(p)) begin
          commit_wait[p] <= 1'b0;
        end
      end
    end
  end

  // statistics and events
  assign evt_type = 8'hE3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_segment <= 1'b0;
      stat_dropped <= 1'b0;
      evt_valid    <= 1'b0;
      evt_info     <= '0;
      evt_seq      <= '0;
    end else begin
      stat_segment <= update_pending && update_good;
      stat_dropped <= update_now && update_drop;
      evt_valid    <= update_now && update_drop;
      if (update_now && update_drop) begin
        evt_info <= {update_session, 29'h0};
        evt_seq  <= {32'h0, update_from_first ? seg_first_seq[update_port] : update_sum};
      end
    end
  end

endmodule
