module peacock_stream_driver
  import peacock_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axis_tready,
  output logic         s_axis_tvalid,
  output logic [511:0] s_axis_tdata,
  output logic         s_axis_tlast
);

  // CHECK WINDOWS
  longint accept_until;      // s_axis_tready may be high up to this cycle
  longint drain_from;        // s_axis_tready must be high from this cycle
  bit     drain_must;
  bit     running;
  bit     aborted;
  bit     error_seen;
  longint first_accept [2];
  longint last_accept [2];
  longint beats_accepted;
  int     pause_index;
  int     releases;
  bit     paused;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    accept_until = -1;
    drain_from = 0;
    drain_must = 0;
    running = 0;
    aborted = 0;
    error_seen = 0;
    beats_accepted = 0;
    pause_index = 0;
    releases = 0;
    paused = 0;
  end

  function automatic void arm();
    accept_until = 64'h7FFF_FFFF_FFFF_FFFF;
    stream_fold_done = 0;
    error_seen = 0;
    first_accept[0] = -1;
    first_accept[1] = -1;
    last_accept[0] = -1;
    last_accept[1] = -1;
  endfunction

  function automatic void disarm();
    accept_until = clk_cycle;
    drain_must = 0;
  endfunction

  function automatic void end_drain_check();
    drain_must = 0;
  endfunction

  // A stray beat that the engine must leave waiting.
  function automatic void offer_idle_beat();
    s_axis_tvalid = 1'b1;
    s_axis_tdata = {16{32'($urandom)}};
    s_axis_tlast = 1'($urandom);
  endfunction

  function automatic void stop_idle_beat();
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endfunction

  // BEAT GENERATION
  function automatic logic [511:0] next_beat(ref logic [63:0] state, input logic [31:0] and_mask, input logic [31:0] xor_mask);
    logic [511:0] beat;
    for (int i = 0; i < 8; i++) begin
      state = xorshift(state);
      beat[64*i +: 32] = (state[31:0] & and_mask) ^ xor_mask;
      beat[64*i+32 +: 32] = (state[63:32] & and_mask) ^ xor_mask;
    end
    return beat;
  endfunction

  function automatic int gap_before(StreamJob job, int index);
    int phase;
    phase = index % 256;
    case (job.gap_mode)
      GAPS_RANDOM: begin
        if ($urandom_range(99) < job.gap_percent) begin
          return $urandom_range(job.gap_max, 1);
        end
      end
      GAPS_EVERY: begin
        if (index > 0) begin
          return job.gap_every_length;
        end
      end
      GAPS_DIRECTED: begin
        foreach (job.directed_phase[i]) begin
          if (job.directed_phase[i] == phase) begin
            return job.directed_length[i];
          end
        end
      end
      GAPS_BURSTS: begin
        if ($urandom_range(99) < job.gap_percent) begin
          return $urandom_range(job.gap_max, job.gap_max / 4 + 1);
        end
      end
      default: ;
    endcase
    return 0;
  endfunction

  // STREAM ONE JOB
  // Beats are driven on the falling edge and taken on the rising edge, so the
  // tready seen at a falling edge decides the transfer of the next rising edge.
  task automatic run(StreamJob job, int pause_points[$] = {});
    logic [63:0] state;
    logic [511:0] beat;
    int block_beats;
    int total;
    int error_index;
    int gaps;
    int block;
    int position;
    bit last;
    bit full_rate;

    running = 1;
    aborted = 0;
    paused = 0;
    pause_index = 0;
    releases = 0;
    beats_accepted = 0;
    block_beats = 1 << (job.n + 4);
    total = 2 * block_beats;
    error_index = -1;
    if (job.tlast_mode == TLAST_EARLY) begin
      error_index = job.error_block * block_beats + job.error_beat;
    end else if (job.tlast_mode == TLAST_MISSING) begin
      error_index = job.error_block * block_beats + block_beats - 1;
    end
    if (job.mismatch_index >= 0) begin
      error_index = job.mismatch_index;
    end
    if (error_index >= 0) begin
      total = error_index + 1 + job.drain_beats;
    end
    full_rate = job.gap_mode == GAPS_NONE && pause_points.size() == 0;
    state = job.seed;

    for (int index = 0; index < total; index++) begin
      if (pause_index < pause_points.size() && pause_points[pause_index] == index) begin
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        paused = 1;
        while (releases <= pause_index && rst_n) begin
          @(negedge clk);
        end
        paused = 0;
        pause_index++;
      end

      gaps = gap_before(job, index);
      repeat (gaps) begin
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        s_axis_tdata = {16{32'($urandom)}};
        s_axis_tlast = 1'($urandom);
        if (!rst_n) begin
          break;
        end
      end

      block = index / block_beats;
      position = index % block_beats;
      beat = next_beat(state, job.and_mask, job.xor_mask);
      last = position == block_beats - 1;
      if (job.tlast_mode == TLAST_EARLY && index == error_index) begin
        last = 1;
      end else if (job.tlast_mode == TLAST_MISSING && index == error_index) begin
        last = 0;
      end
      if (error_index >= 0 && index > error_index) begin
        last = 1'($urandom);
      end

      @(negedge clk);
      if (!rst_n) begin
        aborted = 1;
        break;
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat;
      s_axis_tlast = last;
      while (!s_axis_tready) begin
        if (full_rate && position != 0 && (error_index < 0 || index <= error_index)) begin
          fail($sformatf("s_axis_tready low inside block %0d at beat %0d with the stream at full rate", block, position));
        end
        @(negedge clk);
        if (!rst_n) begin
          aborted = 1;
          break;
        end
      end
      if (aborted) begin
        break;
      end

      // transfer in this cycle
      beats_accepted++;
      if (index < 2 * block_beats && (error_index < 0 || index <= error_index)) begin
        if (first_accept[block] < 0) begin
          first_accept[block] = clk_cycle;
        end
        last_accept[block] = clk_cycle;
      end
      if (index == error_index) begin
        error_seen = 1;
        drain_from = clk_cycle + 3;
        drain_must = 1;
        register_model.stream_abort();
      end
      if (error_index < 0 && index == total - 1) begin
        accept_until = clk_cycle;
        stream_fold_done = 1;
      end
    end

    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    if (!rst_n) begin
      aborted = 1;
    end
    running = 0;
  endtask

  // PORT CHECKS
  always @(posedge clk) begin
    longint cycle;
    cycle = clk_cycle - 1;
    if (clk_check_enable && !clk_reset_grace) begin
      if (clk_reset_hold && s_axis_tready !== 1'b0) begin
        fail("s_axis_tready not low while rst_n is asserted");
      end else if (s_axis_tready !== 1'b0 && cycle > accept_until) begin
        fail("s_axis_tready high outside a job and outside a drain");
      end
      if (drain_must && cycle >= drain_from && s_axis_tready !== 1'b1) begin
        fail("s_axis_tready low while the stream is drained after a tlast error");
      end
    end
  end

endmodule
