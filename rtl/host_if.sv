module host_if #(parameter int N_FILTER = 32) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_in_valid,
  input  logic [63:0] host_in_data,
  input  logic        host_in_last,
  output logic        host_in_ready,
  output logic        host_out_valid,
  output logic [63:0] host_out_data,
  output logic        host_out_last,
  input  logic        host_out_ready,
  output logic        reg_wr,
  output logic        reg_rd,
  output logic [15:0] reg_addr,
  output logic [63:0] reg_wdata,
  input  logic [63:0] reg_rdata,
  input  logic        reg_ack,
  output logic [79:0] session_name,
  output logic [2:0]  control,
  input  logic        resync,
  input  logic        port_a_in_reset,
  input  logic        port_b_in_reset,
  input  logic [2:0]  evt_valid,
  input  logic [7:0]  evt_type [3],
  input  logic [31:0] evt_info [3],
  input  logic [63:0] evt_seq [3],
  input  logic [1:0]  cnt_inc [22]
);

  localparam logic [7:0] OP_READ  = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;

  localparam logic [1:0] STATUS_OK         = 2'd0;
  localparam logic [1:0] STATUS_UNKNOWN    = 2'd1;
  localparam logic [1:0] STATUS_BAD_OPCODE = 2'd2;
  localparam logic [1:0] STATUS_BAD_LENGTH = 2'd3;

  localparam int EVENT_LOST = 20;

  typedef enum logic [2:0] {
    RECEIVE_FIRST,
    RECEIVE_REST,
    DECODE,
    BUS_CYCLE,
    BUS_RESULT,
    SEND_REPLY
  } request_state_t;

  request_state_t state;

  logic        take;
  logic [7:0]  request_opcode;
  logic [7:0]  request_tag;
  logic [1:0]  request_words;

  logic        reply_valid;
  logic        reply_error;
  logic [1:0]  reply_status;
  logic [7:0]  reply_opcode;
  logic [63:0] reply_word;
  logic        reply_sent;

  logic        out_free;
  logic        second_valid;
  logic [63:0] second_data;
  logic        out_is_reply;

  logic [7:0]  queue_type [4];
  logic [31:0] queue_info [4];
  logic [63:0] queue_seq  [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic [1:0]  push_count;
  logic [1:0]  push_slot [3];
  logic        push_take [3];
  logic [1:0]  lost_count;

  logic [31:0] counter      [22];
  logic [31:0] counter_next [22];
  logic        own_select;
  logic [63:0] own_word;

  assign take = host_in_valid && host_in_ready;

  // request parse and execution
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= RECEIVE_FIRST;
      host_in_ready  <= 1'b0;
      request_opcode <= '0;
      request_tag    <= '0;
      request_words  <= '0;
      reg_addr       <= '0;
      reg_wdata      <= '0;
      reg_rd         <= 1'b0;
      reg_wr         <= 1'b0;
      reply_valid    <= 1'b0;
      reply_error    <= 1'b0;
      reply_status   <= STATUS_OK;
    end else begin
      reg_rd <= 1'b0;
      reg_wr <= 1'b0;

      unique case (state)
        RECEIVE_FIRST: begin
          host_in_ready <= 1'b1;
          if (take) begin
            request_opcode <= host_in_data[63:56];
            request_tag    <= host_in_data[55:48];
            reg_addr       <= host_in_data[15:0];
            request_words  <= 2'd1;
            if (host_in_last) begin
              host_in_ready <= 1'b0;
              state         <= DECODE;
            end else begin
              state <= RECEIVE_REST;
            end
          end
        end

        RECEIVE_REST: begin
          // the second word is taken while it waits too, so that host_in_valid does not reach the 64 enables;
          // the value of the cycle that takes it stays, and reg_wdata is read only after DECODE
          if (host_in_ready && request_words == 2'd1) begin
            reg_wdata <= host_in_data;
          end
          if (take) begin
            if (request_words != 2'd3) begin
              request_words <= request_words + 2'd1;
            end
            if (host_in_last) begin
              host_in_ready <= 1'b0;
              state         <= DECODE;
            end
          end
        end

        DECODE: begin
          if (request_opcode == OP_READ && request_words == 2'd1) begin
            reg_rd <= 1'b1;
            state  <= BUS_CYCLE;
          end else if (request_opcode == OP_WRITE && request_words == 2'd2) begin
            reg_wr <= 1'b1;
            state  <= BUS_CYCLE;
          end else begin
            reply_valid  <= 1'b1;
            reply_error  <= 1'b1;
            reply_status <= request_opcode == OP_READ || request_opcode == OP_WRITE ? STATUS_BAD_LENGTH : STATUS_BAD_OPCODE;
            state        <= SEND_REPLY;
          end
        end

        BUS_CYCLE: begin
          state <= BUS_RESULT;
        end

        // slaves answer one cycle after the strobe, and the read data waits in reg_wdata for the reply
        BUS_RESULT: begin
          reply_valid  <= 1'b1;
          reply_error  <= 1'b0;
          reply_status <= reg_ack || own_select ? STATUS_OK : STATUS_UNKNOWN;
          reg_wdata    <= reg_ack || own_select ? reg_rdata | own_word : '0;
          state        <= SEND_REPLY;
        end

        SEND_REPLY: begin
          if (reply_valid && out_free && !second_valid) begin
            reply_valid <= 1'b0;
          end
          if (reply_sent) begin
            host_in_ready <= 1'b1;
            state         <= RECEIVE_FIRST;
          end
        end
      endcase
    end
  end

  // reply word
  always_comb begin
    if (reply_error) begin
      reply_opcode = 8'h80;
    end else if (request_opcode == OP_READ) begin
      reply_opcode = 8'h81;
    end else begin
      reply_opcode = 8'h82;
    end
  end

  assign reply_word = {reply_opcode, request_tag, 14'h0, reply_status, 16'h0, reg_addr};
  assign reply_sent = host_out_valid && host_out_ready && host_out_last && out_is_reply;

  // output packets
  assign out_free  = !host_out_valid || host_out_ready;
  assign queue_pop = out_free && !second_valid && !reply_valid && queue_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_out_valid <= 1'b0;
      host_out_data  <= '0;
      host_out_last  <= 1'b0;
      second_valid   <= 1'b0;
      second_data    <= '0;
      out_is_reply   <= 1'b0;
    end else begin
      // second_data is read only while second_valid is high, so it follows the word that would be taken
      // in every cycle in which it is empty, and host_out_ready does not reach its enables
      if (!second_valid) begin
        second_data <= reply_valid ? reg_wdata : queue_seq[queue_head];
      end
      if (out_free) begin
      if (second_valid) begin
        host_out_valid <= 1'b1;
        host_out_data  <= second_data;
        host_out_last  <= 1'b1;
        second_valid   <= 1'b0;
      end else if (reply_valid) begin
        host_out_valid <= 1'b1;
        host_out_data  <= reply_word;
        host_out_last  <= reply_error || request_opcode != OP_READ;
        second_valid   <= !reply_error && request_opcode == OP_READ;
        out_is_reply   <= 1'b1;
      end else if (queue_pop) begin
        host_out_valid <= 1'b1;
        host_out_data  <= {queue_type[queue_head], 24'h0, queue_info[queue_head]};
        host_out_last  <= 1'b0;
        second_valid   <= 1'b1;
        out_is_reply   <= 1'b0;
      end else begin
        host_out_valid <= 1'b0;
        host_out_last  <= 1'b0;
      end
      end
    end
  end

  // event queue
  // an event that arrives while four are waiting is lost even if one leaves in that cycle,
  // to keep host_out_ready away from the push logic
  always_comb begin
    logic [1:0] slot;
    logic [2:0] free;
    slot       = queue_tail;
    free       = 3'd4 - queue_count;
    push_count = '0;
    lost_count = '0;
    for (int source = 0; source < 3; source++) begin
      push_slot[source] = slot;
      push_take[source] = evt_valid[source] && free != 3'd0;
      if (push_take[source]) begin
        slot       = slot + 2'd1;
        free       = free - 3'd1;
        push_count = push_count + 2'd1;
      end else if (evt_valid[source]) begin
        lost_count = lost_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      for (int k = 0; k < 4; k++) begin
        queue_type[k] <= '0;
        queue_info[k] <= '0;
        queue_seq[k]  <= '0;
      end
    end else begin
      for (int source = 0; source < 3; source++) begin
        if (push_take[source]) begin
          queue_type[push_slot[source]] <= evt_type[source];
          queue_info[push_slot[source]] <= evt_info[source];
          queue_seq[push_slot[source]]  <= evt_seq[source];
        end
      end
      queue_tail  <= queue_tail + push_count;
      queue_head  <= queue_head + 2'(queue_pop);
      queue_count <= queue_count + 3'(push_count) - 3'(queue_pop);
    end
  end

  // counters
  // a clear and an increment in the same cycle leave the increment in the counter
  always_comb begin
    for (int c = 0; c < 22; c++) begin
      logic [31:0] current;
      logic [2:0]  increment;
      current   = reg_wr && reg_addr == 16'h0300 + 16'(c) ? 32'd0 : counter[c];
      increment = 3'(cnt_inc[c]);
      if (c == EVENT_LOST) begin
        increment = increment + 3'(lost_count);
      end
      counter_next[c] = current + 32'(increment);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 22; c++) begin
        counter[c] <= '0;
      end
    end else begin
      counter <= counter_next;
    end
  end

  // own registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      session_name <= '0;
      control      <= 3'b111;
    end else if (reg_wr) begin
      case (reg_addr)
        16'h0001: control            <= reg_wdata[2:0];
        16'h0004: session_name[79:16] <= reg_wdata;
        16'h0005: session_name[15:0]  <= reg_wdata[63:48];
        default: ;
      endcase
    end
  end

  always_comb begin
    own_select = 1'b1;
    own_word   = '0;
    case (reg_addr)
      16'h0000: own_word = {56'h4D_5247_0000_0000, 8'(N_FILTER)};
      16'h0001: own_word = {61'h0, control};
      16'h0004: own_word = session_name[79:16];
      16'h0005: own_word = {session_name[15:0], 48'h0};
      16'h0006: own_word = {61'h0, port_b_in_reset, port_a_in_reset, resync};
      default:  own_select = 1'b0;
    endcase
    for (int c = 0; c < 22; c++) begin
      if (reg_addr == 16'h0300 + 16'(c)) begin
        own_select = 1'b1;
      end
      own_word = own_word | {32'h0, reg_addr == 16'h0300 + 16'(c) ? counter[c] : 32'h0};
    end
  end

endmodule
