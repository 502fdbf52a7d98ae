module peacock_ring_host
  import peacock_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  output logic [15:0] ring_in_data,
  output logic        ring_in_frame,
  input  logic [15:0] ring_out_data,
  input  logic        ring_out_frame
);

  class RingFrame;
    logic [15:0] word [3];
    RingRequest  request;
    longint      start;
  endclass

  // INJECTION STATE
  RingFrame   frames_in_flight [$];
  RingFrame   current;
  int         word_index;
  int         gap_left;

  // OUTPUT STATE
  RingRequest outstanding [$];
  RingRequest lost_outstanding [$];
  RingFrame   out_frame;
  int         out_position;
  bit         out_cut;
  bit         out_is_response;
  logic [15:0] out_word [3];
  logic [15:0] expect_word [3];
  bit         expect_any;

  // RESET TRACKING
  longint     ring_reset_fall;
  longint     ring_reset_rise;
  bit         ring_reset_seen;
  bit         handshake_done;
  longint     retry_allowed_until;
  longint     clk_reset_until;
  longint     responses;
  longint     retry_responses;
  longint     forwarded_frames;
  longint     queued_requests;
  longint     reset_errors;

  initial begin
    ring_in_data = 16'h0;
    ring_in_frame = 1'b0;
    current = null;
    out_frame = null;
    word_index = 0;
    gap_left = 0;
    out_position = 0;
    out_cut = 0;
    out_is_response = 0;
    expect_any = 0;
    ring_reset_fall = -1000;
    ring_reset_rise = -1000;
    ring_reset_seen = 0;
    handshake_done = 0;
    retry_allowed_until = HANDSHAKE_RING_CYCLES;
    clk_reset_until = -1;
    responses = 0;
    retry_responses = 0;
    forwarded_frames = 0;
    queued_requests = 0;
    reset_errors = 0;
  end

  function automatic bit in_ring_reset_window(longint cycle);
    return !ring_rst_n || (cycle <= ring_reset_rise + 10 && ring_reset_seen);
  endfunction

  function automatic logic [15:0] header(logic [3:0] top, logic [1:0] kind, logic [9:0] address);
    return {top, kind, address};
  endfunction

  // FRAME CHOICE
  function automatic RingFrame next_frame();
    RingFrame frame;
    int pick;
    frame = new();
    frame.request = null;
    if ($urandom_range(99) < ring_foreign_percent) begin
      pick = $urandom_range(2);
      if (pick == 0) begin
        frame.word[0] = header(4'($urandom_range(15, 1)), 2'($urandom_range(2, 1)), 10'($urandom));
      end else if (pick == 1) begin
        frame.word[0] = header(4'($urandom), KIND_RESPONSE, 10'($urandom));
      end else begin
        frame.word[0] = header(4'($urandom), KIND_FREE, 10'($urandom));
      end
      frame.word[1] = 16'($urandom);
      frame.word[2] = 16'($urandom);
      return frame;
    end
    // With the queue full, every other slot is left free so that responses can leave.
    if (ring_send_queue.size() > 0 && !(outstanding.size() >= MAX_OUTSTANDING && $urandom_range(1) == 0)) begin
      frame.request = ring_send_queue.pop_front();
      frame.word[0] = header(frame.request.hop, frame.request.kind, frame.request.address);
      frame.word[1] = frame.request.data[31:16];
      frame.word[2] = frame.request.data[15:0];
      if (frame.request.first_cycle < 0) begin
        frame.request.first_cycle = clk_cycle;
      end
      frame.request.inject_cycle = clk_cycle;
      if (frame.request.hop != 0) begin
        frame.request.done = 1;
        frame.request = null;
      end
      return frame;
    end
    if ((outstanding.size() > 0 && ($urandom_range(99) < ring_free_percent || ring_send_queue.size() > 0)) ||
        $urandom_range(99) < ring_idle_free_percent) begin
      if ($urandom_range(3) == 0) begin
        frame.word[0] = header(4'($urandom), KIND_FREE, 10'($urandom));
        frame.word[1] = 16'($urandom);
        frame.word[2] = 16'($urandom);
      end else begin
        frame.word[0] = 16'h0;
        frame.word[1] = 16'h0;
        frame.word[2] = 16'h0;
      end
      return frame;
    end
    return null;
  endfunction

  // REQUEST BOOKKEEPING
  task automatic requeue(RingRequest request);
    ring_send_queue.push_front(request);
  endtask

  function automatic void take(RingRequest request, longint cycle);
    request.taken_cycle = clk_cycle;
    // The clk side cannot execute a request that arrives while it is in reset.
    if (!rst_n && clk_reset_end < 0 && request.inject_cycle > clk_reset_start + 8) begin
      request.must_fail = 1;
    end
    request.in_reset_window = !rst_n || cycle <= clk_reset_until;
    outstanding.push_back(request);
    queued_requests++;
    if (rst_n && ring_rst_n && cycle > ring_reset_rise + 1) begin
      handshake_done = 1;
    end
  endfunction

  function automatic void answer(logic [3:0] status, logic [9:0] address, logic [31:0] data, longint cycle);
    RingRequest request;
    string expected;
    responses++;
    if (outstanding.size() == 0) begin
      if (lost_outstanding.size() > 0 && cycle <= ring_reset_fall + 8) begin
        request = lost_outstanding.pop_front();
        if (request.address != address) begin
          fail($sformatf("response for 0x%03h while 0x%03h was oldest", address, request.address));
        end
        return;
      end
      fail($sformatf("response (status %0d, address 0x%03h) with no request held", status, address));
      return;
    end
    request = outstanding.pop_front();
    if (request.address != address) begin
      fail($sformatf("response for 0x%03h while the oldest request is %s", address, request.describe()));
    end
    if (status == STATUS_RETRY) begin
      fail($sformatf("retry status in a free slot for %s", request.describe()));
    end
    if (request.must_fail) begin
      reset_errors++;
      if (status != STATUS_ERROR || data != 32'h0) begin
        fail($sformatf("%s queued during a clk reset answered status %0d data 0x%08h, expected the error status", request.describe(), status, data));
      end
    end else if (!register_model.judge(request, status, data, expected)) begin
      fail($sformatf("%s answered status %0d data 0x%08h, expected %s", request.describe(), status, data, expected));
    end
    request.status = status;
    request.read_data = data;
    request.done = 1;
  endfunction

  // RING RESET EFFECTS
  always @(negedge ring_rst_n) begin
    ring_reset_fall = ring_cycle;
    ring_reset_seen = 1;
  end

  // OUTPUT CHECK AND INJECTION
  always @(posedge ring_clk) begin
    logic        frame_bit;
    logic [15:0] data_word;
    bit          window;
    bit          idle_word;
    longint      sample;
    sample = ring_cycle - 1;
    frame_bit = ring_out_frame;
    data_word = ring_out_data;
    window = in_ring_reset_window(sample);
    idle_word = (frame_bit === 1'b0) && (data_word === 16'h0);

    if (!ring_rst_n) begin
      ring_reset_rise = sample + 1;
    end
    if (!rst_n) begin
      clk_reset_until = sample + HANDSHAKE_RING_CYCLES;
    end
    if (!rst_n || !ring_rst_n) begin
      handshake_done = 0;
      retry_allowed_until = sample + HANDSHAKE_RING_CYCLES;
    end

    // Requests held when the ring reset acts are discarded with the outstanding list.
    if (!ring_rst_n && ring_reset_seen && sample >= ring_reset_fall + 2) begin
      while (outstanding.size() > 0) begin
        RingRequest request;
        request = outstanding.pop_front();
        request.lost = 1;
        request.done = 1;
        register_model.forget(request);
        lost_outstanding.push_back(request);
      end
    end
    if (ring_reset_seen && sample > ring_reset_fall + 8 && lost_outstanding.size() > 0) begin
      lost_outstanding.delete();
    end

    if (ring_check_enable) begin
      // word 1 or 2 of a frame
      if (out_position != 0) begin
        if (out_cut) begin
          if (!idle_word) begin
            fail($sformatf("ring_out word %0d after a cut frame is not idle (frame %b data 0x%04h)", out_position, frame_bit, data_word));
          end
        end else if (window && idle_word && !expect_any && expect_word[out_position] !== 16'h0) begin
          out_cut = 1;
          if (out_frame.request != null && !out_frame.request.done) begin
            out_frame.request.drops++;
          end
        end else begin
          if (frame_bit !== 1'b0) begin
            fail($sformatf("ring_out_frame high on word %0d", out_position));
          end
          if (!expect_any && data_word !== expect_word[out_position]) begin
            fail($sformatf("ring_out word %0d is 0x%04h, expected 0x%04h", out_position, data_word, expect_word[out_position]));
          end
          out_word[out_position] = data_word;
        end
        out_position++;
        if (out_position == 3) begin
          out_position = 0;
          if (out_is_response && !out_cut) begin
            answer(out_word[0][15:12], out_word[0][9:0], {out_word[1], out_word[2]}, sample);
          end
          out_is_response = 0;
        end
      end else if (frames_in_flight.size() > 0 && frames_in_flight[0].start + 3 == sample) begin
        out_frame = frames_in_flight.pop_front();
        out_position = 1;
        out_cut = 0;
        out_is_response = 0;
        expect_any = 0;
        out_word[0] = data_word;
        if (window && idle_word) begin
          out_cut = 1;
          if (out_frame.request != null) begin
            requeue(out_frame.request);
          end
        end else if (frame_bit !== 1'b1) begin
          fail($sformatf("ring_out_frame low where a frame was due (data 0x%04h)", data_word));
        end else if (out_frame.request != null) begin
          judge_request_slot(out_frame, data_word, window);
        end else if (out_frame.word[0][11:10] == KIND_FREE) begin
          if (data_word[11:10] == KIND_RESPONSE) begin
            out_is_response = 1;
            expect_any = 1;
          end else if (data_word !== out_frame.word[0]) begin
            fail($sformatf("free slot 0x%04h left as 0x%04h", out_frame.word[0], data_word));
          end else begin
            expect_word = out_frame.word;
          end
        end else if (out_frame.word[0][11:10] == KIND_RESPONSE) begin
          if (data_word !== out_frame.word[0]) begin
            fail($sformatf("passing response 0x%04h left as 0x%04h", out_frame.word[0], data_word));
          end
          expect_word = out_frame.word;
          forwarded_frames++;
        end else begin
          expect_word = out_frame.word;
          expect_word[0][15:12] = out_frame.word[0][15:12] - 4'd1;
          if (data_word !== expect_word[0]) begin
            fail($sformatf("request 0x%04h with hop count not zero left as 0x%04h, expected 0x%04h", out_frame.word[0], data_word, expect_word[0]));
          end
          forwarded_frames++;
        end
      end else begin
        if (!idle_word) begin
          fail($sformatf("ring_out not idle between frames (frame %b data 0x%04h)", frame_bit, data_word));
        end
      end
    end else begin
      frames_in_flight.delete();
      out_position = 0;
    end

    // injection for the new cycle
    if (current == null) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        current = next_frame();
        if (current != null) begin
          current.start = ring_cycle;
          word_index = 0;
          frames_in_flight.push_back(current);
        end
      end
    end
    if (current != null) begin
      ring_in_frame <= (word_index == 0);
      ring_in_data <= current.word[word_index];
      word_index++;
      if (word_index == 3) begin
        current = null;
        gap_left = ring_gap_max > 0 ? $urandom_range(ring_gap_max) : 0;
      end
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= 16'h0;
    end
  end

  // The slot of a request with hop count zero comes back as a retry, a free slot or a waiting response.
  task automatic judge_request_slot(RingFrame frame, logic [15:0] data_word, bit window);
    RingRequest request;
    request = frame.request;
    if (data_word[11:10] == KIND_RESPONSE && data_word[15:12] == STATUS_RETRY) begin
      retry_responses++;
      if (data_word[9:0] != request.address) begin
        fail($sformatf("retry for 0x%03h in the slot of %s", data_word[9:0], request.describe()));
      end
      if (outstanding.size() < MAX_OUTSTANDING && !window && (handshake_done || (ring_cycle - 1) > retry_allowed_until)) begin
        fail($sformatf("retry with %0d requests held (%s)", outstanding.size(), request.describe()));
      end
      expect_word[1] = 16'h0;
      expect_word[2] = 16'h0;
      request.retries++;
      requeue(request);
    end else if (data_word[11:10] == KIND_FREE) begin
      if (outstanding.size() >= MAX_OUTSTANDING) begin
        fail($sformatf("request taken with %0d already held, no retry (%s)", outstanding.size(), request.describe()));
      end
      if (data_word !== 16'h0) begin
        fail($sformatf("free slot left by %s is 0x%04h, not zero", request.describe(), data_word));
      end
      take(request, (ring_cycle - 1));
      expect_word[1] = 16'h0;
      expect_word[2] = 16'h0;
    end else if (data_word[11:10] == KIND_RESPONSE) begin
      if (outstanding.size() >= MAX_OUTSTANDING) begin
        fail($sformatf("request taken with %0d already held, no retry (%s)", outstanding.size(), request.describe()));
      end
      take(request, (ring_cycle - 1));
      out_is_response = 1;
      expect_any = 1;
    end else begin
      fail($sformatf("slot of %s left as a request (0x%04h)", request.describe(), data_word));
      requeue(request);
      expect_any = 1;
    end
  endtask

endmodule
