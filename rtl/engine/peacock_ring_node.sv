// Chip ring node that forwards frames, takes requests and inserts responses.

module peacock_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        clk_done,        // clk side reset is over
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,
  output logic        request_push,
  output logic [43:0] request_data,    // {epoch, write, address, data}
  input  logic        request_full,
  output logic        response_pop,
  input  logic [34:0] response_data,   // {epoch, status, data}
  input  logic        response_empty
);

  localparam logic [1:0] KIND_FREE     = 2'd0;
  localparam logic [1:0] KIND_READ     = 2'd1;
  localparam logic [1:0] KIND_WRITE    = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;
  localparam logic [3:0] STATUS_RETRY  = 4'd2;
  localparam logic [3:0] STATUS_ERROR  = 4'd3;
  localparam logic [1:0] MODE_PASS     = 2'd0;
  localparam logic [1:0] MODE_ZERO     = 2'd1;
  localparam logic [1:0] MODE_REPLY    = 2'd2;

  logic [15:0] in_data;
  logic        in_frame;
  logic [15:0] hold_data;
  logic        hold_frame;
  logic [15:0] out_data_next;
  logic [1:0]  words_left;
  logic [1:0]  word_mode;
  logic [1:0]  word_mode_next;

  logic [3:0]  hop;
  logic [1:0]  kind;
  logic [9:0]  address;
  logic        is_request;
  logic        forward;
  logic        take;
  logic        accept;
  logic        retry;
  logic        is_free;

  logic [9:0]  pending_address [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  pending_count;
  logic [2:0]  pending_count_next;
  logic [2:0]  error_count;

  logic        response_epoch;
  logic [1:0]  response_status;
  logic [31:0] response_word;
  logic        reply_error;
  logic        reply_fifo;
  logic        insert;
  logic [3:0]  reply_status;
  logic [31:0] reply_word;

  logic        push_pending;
  logic        push_write;
  logic [9:0]  push_address;
  logic        epoch;
  logic        in_reset;

  // PIN REGISTERS AND HOLD STAGE
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      in_data <= '0;
      in_frame <= 1'b0;
      hold_data <= '0;
      hold_frame <= 1'b0;
    end else begin
      in_data <= ring_in_data;
      in_frame <= ring_in_frame;
      hold_data <= in_data;
      hold_frame <= in_frame;
    end
  end

  // HEADER DECODE
  assign hop = hold_data[15:12];
  assign kind = hold_data[11:10];
  assign address = hold_data[9:0];

  assign is_request = hold_frame && (kind == KIND_READ || kind == KIND_WRITE);
  assign forward = is_request && hop != 4'd0;
  assign take = is_request && hop == 4'd0;
  assign accept = take && !request_full && pending_count != 3'd4 && !push_pending;
  assign retry = take && !accept;
  assign is_free = hold_frame && kind == KIND_FREE;

  // REPLY SELECT
  // Error answers are owed to the oldest entries, so they go before any
  // response from the FIFO. A response of an old epoch is dropped at once.
  assign {response_epoch, response_status, response_word} = response_data;
  assign reply_error = error_count != 3'd0;
  assign reply_fifo = !reply_error && !response_empty && response_epoch == epoch;
  assign insert = (is_free || accept) && (reply_error || reply_fifo);
  assign response_pop = (insert && reply_fifo) || (!response_empty && response_epoch != epoch);
  assign reply_status = reply_error ? STATUS_ERROR : {2'b00, response_status};

  // OUTPUT WORD
  always_comb begin
    out_data_next = '0;
    word_mode_next = MODE_PASS;
    if (hold_frame) begin
      if (forward) begin
        out_data_next = {hop - 4'd1, kind, address};
      end else if (retry) begin
        out_data_next = {STATUS_RETRY, KIND_RESPONSE, address};
        word_mode_next = MODE_ZERO;
      end else if (insert) begin
        out_data_next = {reply_status, KIND_RESPONSE, pending_address[head]};
        word_mode_next = MODE_REPLY;
      end else if (accept) begin
        word_mode_next = MODE_ZERO;
      end else begin
        out_data_next = hold_data;
      end
    end else if (words_left != 2'd0) begin
      case (word_mode)
        MODE_PASS: out_data_next = hold_data;
        MODE_REPLY: out_data_next = (words_left == 2'd2) ? reply_word[31:16] : reply_word[15:0];
        default: out_data_next = '0;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
      words_left <= '0;
      word_mode <= MODE_PASS;
    end else begin
      ring_out_data <= out_data_next;
      ring_out_frame <= hold_frame;
      if (hold_frame) begin
        words_left <= 2'd2;
        word_mode <= word_mode_next;
      end else if (words_left != 2'd0) begin
        words_left <= words_left - 2'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      reply_word <= '0;
    end else if (insert) begin
      reply_word <= reply_error ? 32'd0 : response_word;
    end
  end

  // REQUEST PUSH
  // The data words are in the hold stage and the pin register one cycle
  // after the header, so the push follows the decision by one cycle.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      push_pending <= 1'b0;
      push_write <= 1'b0;
      push_address <= '0;
    end else begin
      push_pending <= accept;
      if (accept) begin
        push_write <= kind == KIND_WRITE;
        push_address <= address;
      end
    end
  end

  assign request_push = push_pending;
  assign request_data = {epoch, push_write, push_address, hold_data, in_data};

  // OUTSTANDING LIST
  assign pending_count_next = pending_count + {2'b00, accept} - {2'b00, insert};

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      head <= '0;
      tail <= '0;
      pending_count <= '0;
      error_count <= '0;
    end else begin
      if (accept) begin
        tail <= tail + 2'd1;
      end
      if (insert) begin
        head <= head + 2'd1;
      end
      pending_count <= pending_count_next;
      if (!clk_done) begin
        error_count <= pending_count_next;
      end else if (insert && reply_error) begin
        error_count <= error_count - 3'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        pending_address[entry] <= '0;
      end
    end else if (accept) begin
      pending_address[tail] <= address;
    end
  end

  // EPOCH
  // The epoch toggles in the first cycle of every ring reset. A clk reset
  // sets it to 0, because it ends every execution whose response could be
  // stale, and this also defines it at power-up.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!clk_done) begin
      epoch <= 1'b0;
    end else if (!ring_reset_n && !in_reset) begin
      epoch <= !epoch;
    end
  end

`ifndef SYNTHESIS
  // Checks start once the reset has been seen low, because a random start
  // can leave the synchronized reset high before the reset has arrived.
  logic checks_armed = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_reset_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // ASSERTIONS
  fifo_reply_outstanding : assert property (
    @(posedge ring_clk) disable iff (!checks_armed || ring_reset_n !== 1'b1)
    !(insert && reply_fifo) || pending_count != 3'd0
  );

  // The guard sits inside the property, because the full flag is sampled in
  // the cycle where the reset ends while disable iff reads the new values.
  full_only_at_four : assert property (
    @(posedge ring_clk) disable iff (!checks_armed || ring_reset_n !== 1'b1)
    !(ring_reset_n && clk_done) || !request_full || pending_count == 3'd4
  );
`endif

endmodule
