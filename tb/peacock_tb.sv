module peacock_tb;
  import peacock_tb_pkg::*;

  // CLOCKS
  logic clk;
  logic ring_clk;
  real  clk_period_ns;
  real  ring_phase_ns;
  bit   clk_pause;

  initial begin
    clk = 1'b0;
    clk_cycle = 0;
    clk_pause = 0;
    clk_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns * 0.5ns);
      if (!clk_pause) begin
        clk = 1'b1;
        clk_cycle++;
      end
      #(clk_period_ns * 0.5ns);
      clk = 1'b0;
    end
  end

  // The ring clock runs 0.06% slow so that its phase against clk drifts through every value.
  initial begin
    ring_clk = 1'b0;
    ring_cycle = 0;
    ring_phase_ns = 1.37;
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    #(ring_phase_ns * 1ns);
    forever begin
      ring_clk = 1'b1;
      ring_cycle++;
      #2.502ns;
      ring_clk = 1'b0;
      #2.501ns;
    end
  end

  // DESIGN
  logic         rst_n;
  logic         ring_rst_n;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [511:0] s_axis_tdata;
  logic         s_axis_tlast;
  logic         chal_valid;
  logic         chal_ready;
  logic [31:0]  chal_data;
  logic         round_valid;
  logic         round_ready;
  logic [95:0]  round_data;
  logic [15:0]  ring_in_data;
  logic         ring_in_frame;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;
  logic [96:0]  scan_out;

  peacock_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .chal_valid     (chal_valid),
    .chal_ready     (chal_ready),
    .chal_data      (chal_data),
    .round_valid    (round_valid),
    .round_ready    (round_ready),
    .round_data     (round_data),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_in        (97'h0),
    .scan_out       (scan_out)
  );

  // BENCH COMPONENTS
  peacock_stream_driver u_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tready (s_axis_tready),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast)
  );

  peacock_transcript u_transcript (
    .clk         (clk),
    .rst_n       (rst_n),
    .round_valid (round_valid),
    .round_data  (round_data),
    .round_ready (round_ready),
    .chal_ready  (chal_ready),
    .chal_valid  (chal_valid),
    .chal_data   (chal_data)
  );

  peacock_ring_host u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // PROTOCOL ASSERTIONS
  // A word on round_data stays until it is taken, except when rst_n clears it.
  round_word_held : assert property (@(posedge clk) disable iff (!clk_check_enable || clk_reset_grace || clk_reset_hold || !rst_n)
    round_valid && !round_ready |=> round_valid && $stable(round_data));

  challenge_port_quiet : assert property (@(posedge clk) disable iff (!clk_check_enable || clk_reset_grace || !rst_n)
    round_valid |-> !chal_ready);

  ring_idle_word : assert property (@(posedge ring_clk) disable iff (!ring_check_enable)
    !ring_rst_n && $past(!ring_rst_n, 6) |-> !ring_out_frame && ring_out_data == 16'h0);

  // WATCHDOG
  longint watchdog_ns;

  initial begin
    watchdog_ns = 200_000;
    #1ns;
    while ($realtime < real'(watchdog_ns) * 1ns) begin
      #1000ns;
    end
    fail($sformatf("watchdog: the run did not end within %0d ns", watchdog_ns));
    $finish;
  end

  // CASE FILES
  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 0;
    end
    $fclose(descriptor);
    return 1;
  endfunction

  function automatic CaseData load_case(string name);
    CaseData data;
    logic [63:0] job_words [4];
    logic [31:0] row [256];
    logic [31:0] column [256];
    logic [31:0] challenge [16];
    logic [95:0] round_word [17];
    string directory;
    data = new();
    data.name = name;
    directory = {"tests/cases/", name, "/"};
    foreach (job_words[i]) begin
      job_words[i] = 'x;
    end
    if (!file_exists({directory, "job.hex"}) || !file_exists({directory, "eq_row.hex"}) ||
        !file_exists({directory, "eq_col.hex"}) || !file_exists({directory, "challenge.hex"}) ||
        !file_exists({directory, "round.hex"})) begin
      fail($sformatf("case %s is missing a file in %s", name, directory));
      $finish;
    end
    for (int i = 0; i < 16; i++) begin
      challenge[i] = 'x;
    end
    for (int i = 0; i < 17; i++) begin
      round_word[i] = 'x;
    end
    for (int i = 0; i < 256; i++) begin
      row[i] = 'x;
      column[i] = 'x;
    end
    $readmemh({directory, "job.hex"}, job_words);
    $readmemh({directory, "eq_row.hex"}, row);
    $readmemh({directory, "eq_col.hex"}, column);
    data.eq_row = row;
    data.eq_col = column;
    data.n = int'(job_words[0]);
    data.seed = job_words[1];
    data.and_mask = job_words[2][31:0];
    data.xor_mask = job_words[3][31:0];
    if ($isunknown(job_words[3]) || data.n < 4 || data.n > 11) begin
      fail($sformatf("case %s has a bad job.hex", name));
      $finish;
    end
    $readmemh({directory, "challenge.hex"}, challenge, 0, data.n - 1);
    $readmemh({directory, "round.hex"}, round_word, 0, data.n);
    data.challenge = challenge;
    data.round_word = round_word;
    for (int i = 0; i < 256; i++) begin
      if ($isunknown(data.eq_row[i]) || $isunknown(data.eq_col[i])) begin
        fail($sformatf("case %s has an incomplete table", name));
        $finish;
      end
    end
    for (int i = 0; i <= data.n; i++) begin
      if ($isunknown(data.round_word[i]) || (i < data.n && $isunknown(data.challenge[i]))) begin
        fail($sformatf("case %s has an incomplete challenge.hex or round.hex", name));
        $finish;
      end
    end
    return data;
  endfunction

  // RING ACCESS
  task automatic ring_post(RingRequest request);
    request.post_cycle = clk_cycle;
    ring_send_queue.push_back(request);
  endtask

  task automatic ring_send(logic [1:0] kind, logic [9:0] address, logic [31:0] data, logic [3:0] hop = 4'h0);
    RingRequest request;
    request = new(kind, address, data, hop);
    ring_post(request);
  endtask

  task automatic ring_wait(RingRequest request, int limit = 3000);
    int waited;
    waited = 0;
    while (!request.done) begin
      @(posedge ring_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no response to %s after %0d ring cycles (%0d retries)", request.describe(), limit, request.retries));
        $finish;
      end
    end
  endtask

  task automatic ring_wait_all(int limit = 6000);
    int waited;
    waited = 0;
    while (ring_send_queue.size() > 0 || u_ring.outstanding.size() > 0 || u_ring.frames_in_flight.size() > 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ring requests unanswered after %0d ring cycles (%0d queued, %0d held)",
                       limit, ring_send_queue.size(), u_ring.outstanding.size()));
        $finish;
      end
    end
  endtask

  task automatic ring_access(logic [1:0] kind, logic [9:0] address, logic [31:0] data, output RingRequest request);
    request = new(kind, address, data);
    ring_post(request);
    ring_wait(request);
  endtask

  task automatic expect_access(logic [1:0] kind, logic [9:0] address, logic [31:0] data, logic [3:0] status, string what);
    RingRequest request;
    ring_access(kind, address, data, request);
    if (!request.lost && request.status !== status) begin
      fail($sformatf("%s: %s answered status %0d, expected %0d", what, request.describe(), request.status, status));
    end
  endtask

  task automatic expect_read(logic [9:0] address, logic [31:0] value, logic [31:0] mask, string what);
    RingRequest request;
    ring_access(KIND_READ, address, 32'h0, request);
    if (request.status !== STATUS_DATA || ((request.read_data ^ value) & mask) != 0) begin
      fail($sformatf("%s: read 0x%03h gave status %0d data 0x%08h, expected 0x%08h", what, address, request.status, request.read_data, value));
    end
  endtask

  task automatic load_tables(CaseData data);
    RingRequest request;
    for (int i = 0; i < 512; i++) begin
      logic [31:0] value;
      value = i < 256 ? data.eq_row[i] : data.eq_col[i - 256];
      if (!register_model.table_known[i] || register_model.table_value[i] != reduce(value)) begin
        request = new(KIND_WRITE, 10'(i), value);
        ring_post(request);
      end
    end
    ring_wait_all();
  endtask

  // RESETS
  // rst_n falls at a random point of the clk period and stays low for exactly cycles periods.
  task automatic pulse_clk_reset(int cycles);
    real offset;
    offset = clk_period_ns * real'($urandom_range(95, 5)) / 100.0;
    @(posedge clk);
    #(offset * 1ns);
    rst_n = 1'b0;
    clk_reset_grace = 1;
    clk_reset_start = clk_cycle;
    clk_reset_end = -1;
    register_model.clk_reset();
    u_stream.disarm();
    u_transcript.disarm();
    repeat (6) @(posedge clk);
    clk_reset_grace = 0;
    clk_reset_hold = 1;
    repeat (4) @(posedge clk);
    // requests that reach the ring node while the clk side is in reset
    ring_send(KIND_READ, ADDR_STATUS, 32'h0);
    ring_send(KIND_WRITE, ADDR_EQ_COL + 10'd4, register_model.table_value[ADDR_EQ_COL + 4]);
    ring_send(KIND_READ, ADDR_ERROR, 32'h0);
    repeat (cycles - 10) @(posedge clk);
    clk_reset_hold = 0;
    #(offset * 1ns);
    rst_n = 1'b1;
    clk_reset_end = clk_cycle;
  endtask

  task automatic pulse_ring_reset(int cycles, real offset_ns);
    @(posedge ring_clk);
    #(offset_ns * 1ns);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(offset_ns * 1ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk_check_enable = 0;
    ring_check_enable = 0;
    clk_reset_grace = 1;
    clk_reset_hold = 0;
    clk_reset_start = 0;
    clk_reset_end = -1;
    repeat (8) @(posedge clk);
    clk_reset_grace = 0;
    clk_reset_hold = 1;
    clk_check_enable = 1;
    repeat (6) @(posedge ring_clk);
    ring_check_enable = 1;
    repeat (40) @(posedge clk);
    clk_reset_hold = 0;
    #0.3ns;
    rst_n = 1'b1;
    clk_reset_end = clk_cycle;
    repeat (16) @(posedge ring_clk);
    #1.1ns;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
  endtask

  // JOBS
  longint round_latency [16];

  bit ring_reset_busy;
  bit start_in_flight;

  task automatic start_job(CaseData data, StreamJob stream, TranscriptPolicy policy, int pause_points[$] = {});
    RingRequest start;
    while (ring_reset_busy) begin
      @(posedge ring_clk);
    end
    start_in_flight = 1;
    u_stream.arm();
    u_transcript.arm(data, policy);
    start = new(KIND_WRITE, ADDR_CTRL, CTRL_START | 32'(data.n));
    ring_post(start);
    fork
      u_stream.run(stream, pause_points);
    join_none
    ring_wait(start);
    start_in_flight = 0;
    if (start.status !== STATUS_DONE) begin
      fail($sformatf("start of %s answered status %0d", data.name, start.status));
    end
  endtask

  task automatic check_round_timing(int n, output longint round_sum);
    int groups;
    int bound;
    string latencies;
    round_sum = 0;
    latencies = "";
    for (int r = 1; r <= n - 4; r++) begin
      round_latency[r] = u_transcript.rise_cycle[r] - u_transcript.chal_cycle[r - 1];
      groups = 1 << (n - 4 - r);
      bound = group_cycles(groups) + ROUND_FIXED_CYCLES;
      round_sum += round_latency[r];
      latencies = {latencies, $sformatf(" %0d", round_latency[r])};
      if (round_latency[r] > bound) begin
        fail($sformatf("round %0d word came %0d cycles after its challenge, more than %0d", r, round_latency[r], bound));
      end
    end
    for (int r = 1; r <= n - 7; r++) begin
      groups = 1 << (n - 4 - r);
      bound = group_cycles(groups) - group_cycles(groups / 2) + ROUND_STEP_SLACK;
      if (round_latency[r] - round_latency[r + 1] > bound) begin
        fail($sformatf("round %0d (%0d groups) takes %0d cycles more than round %0d, more than %0d",
                       r, groups, round_latency[r] - round_latency[r + 1], r + 1, bound));
      end
    end
    if (n > 4) begin
      $display("round latencies of rounds 1 to %0d:%s cycles", n - 4, latencies);
    end
  endtask

  task automatic finish_job(CaseData data, bit full_rate, bit figures = 0, longint limit = 0);
    longint waited;
    longint round_sum;
    longint fold_cycles [2];
    longint job_cycles;
    waited = 0;
    if (limit == 0) begin
      limit = 4 * (64'd1 << (data.n + 5)) + 20000;
    end
    while (!u_transcript.finished()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s did not finish: word %0d of %0d, %0d beats taken",
                       data.name, u_transcript.word_index, data.n + 1, u_stream.beats_accepted));
        $finish;
      end
    end
    while (u_stream.running) begin
      @(posedge clk);
    end
    for (int b = 0; b < 2; b++) begin
      fold_cycles[b] = u_stream.last_accept[b] - u_stream.first_accept[b] + 1;
      if (full_rate && fold_cycles[b] != (64'd1 << (data.n + 4))) begin
        fail($sformatf("%s block %0d took %0d cycles at full stream rate, not %0d",
                       data.name, b, fold_cycles[b], 64'd1 << (data.n + 4)));
      end
    end
    check_round_timing(data.n, round_sum);
    job_cycles = u_transcript.accept_cycle[data.n] - u_stream.first_accept[0] + 1;
    $display("job %s n %0d done: fold %0d/%0d rounds %0d job %0d cycles", data.name, data.n,
             fold_cycles[0], fold_cycles[1], round_sum, job_cycles);
    if (figures) begin
      $display("FIGURE fold_cycles %0d", fold_cycles[0] > fold_cycles[1] ? fold_cycles[0] : fold_cycles[1]);
      $display("FIGURE round_cycles %0d", round_sum);
      $display("FIGURE job_cycles %0d", job_cycles);
      if (fold_cycles[0] > 32800 || fold_cycles[1] > 32800) begin
        fail("fold_cycles above the specification's 32,800");
      end
    end
  endtask

  task automatic run_job(CaseData data, StreamJob stream = null, TranscriptPolicy policy = null, bit figures = 0);
    bit full_rate;
    if (stream == null) begin
      stream = new(data);
    end
    if (policy == null) begin
      policy = new();
    end
    full_rate = stream.gap_mode == GAPS_NONE;
    start_job(data, stream, policy);
    finish_job(data, full_rate, figures);
  endtask

  // IDLE STATE CHECKS
  task automatic check_idle_registers();
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FF0D, "STATUS while idle");
    ring_send(KIND_READ, ADDR_ERROR, 32'h0);
    for (int t = 0; t < 8; t++) begin
      ring_send(KIND_READ, ADDR_TILE + 10'(16 * t), 32'h0);
      ring_send(KIND_READ, ADDR_TILE + 10'(16 * t + 1), 32'h0);
      ring_send(KIND_READ, ADDR_TILE + 10'(16 * t + 2), 32'h0);
    end
    ring_wait_all();
  endtask

  // TESTS
  string test_name;

  task automatic test_workload();
    CaseData data;
    watchdog_ns = 300_000;
    data = load_case("workload");
    load_tables(data);
    expect_read(ADDR_EQ_ROW + 10'd3, reduce(data.eq_row[3]), 32'hFFFF_FFFF, "EQ_ROW read back");
    expect_read(ADDR_EQ_COL + 10'd255, reduce(data.eq_col[255]), 32'hFFFF_FFFF, "EQ_COL read back");
    run_job(data, null, null, 1);
    check_idle_registers();
  endtask

  task automatic test_lengths();
    string names [$];
    CaseData data;
    watchdog_ns = 400_000;
    names = '{"len4", "len5", "len6", "len7", "len8", "len9", "len10", "zeros", "ones"};
    foreach (names[i]) begin
      data = load_case(names[i]);
      load_tables(data);
      run_job(data);
      expect_read(ADDR_CTRL, 32'(data.n), 32'hFFFF_FFFF, "CTRL after a job");
      check_idle_registers();
    end
  endtask

  task automatic test_gaps();
    CaseData data;
    StreamJob stream;
    watchdog_ns = 200_000;

    data = load_case("len5");
    load_tables(data);
    stream = new(data);
    stream.gap_mode = GAPS_EVERY;
    stream.gap_every_length = 1;
    run_job(data, stream);
    stream = new(data);
    stream.gap_mode = GAPS_RANDOM;
    stream.gap_percent = 30;
    stream.gap_max = 6;
    run_job(data, stream);

    data = load_case("len6");
    load_tables(data);
    stream = new(data);
    stream.gap_mode = GAPS_DIRECTED;
    stream.directed_phase = '{0, 1, 15, 16, 17, 128, 239, 240, 241, 242, 254, 255};
    stream.directed_length = '{300, 2, 17, 1, 5, 260, 3, 1, 280, 2, 7, 300};
    run_job(data, stream);
    stream = new(data);
    stream.gap_mode = GAPS_BURSTS;
    stream.gap_percent = 3;
    stream.gap_max = 40;
    run_job(data, stream);
  endtask

  task automatic test_backpressure();
    CaseData data;
    TranscriptPolicy policy;
    StreamJob stream;
    watchdog_ns = 200_000;
    data = load_case("len5");
    load_tables(data);

    policy = new();
    policy.ready_percent = 40;
    policy.ready_span_max = 30;
    policy.chal_delay_max = 20;
    policy.chal_early = 0;
    stream = new(data);
    stream.gap_mode = GAPS_RANDOM;
    stream.gap_percent = 20;
    stream.gap_max = 3;
    run_job(data, stream, policy);

    policy = new();
    policy.ready_percent = 10;
    policy.ready_span_max = 200;
    policy.chal_early = 1;
    run_job(data, null, policy);

    data = load_case("len5b");
    load_tables(data);
    policy = new();
    policy.ready_percent = 70;
    policy.ready_span_max = 5;
    policy.chal_delay_max = 3;
    policy.chal_early = 1;
    run_job(data, null, policy);
  endtask

  task automatic test_tlast();
    CaseData data;
    CaseData short_case;
    StreamJob stream;
    TranscriptPolicy policy;
    watchdog_ns = 200_000;
    data = load_case("len5");
    load_tables(data);
    short_case = load_case("len4");

    for (int scenario = 0; scenario < 7; scenario++) begin
      CaseData started;
      started = data;
      stream = new(data);
      stream.drain_beats = 40 + 10 * scenario;
      case (scenario)
        0: begin
          stream.tlast_mode = TLAST_EARLY;
          stream.error_block = 0;
          stream.error_beat = 100;
        end
        1: begin
          stream.tlast_mode = TLAST_MISSING;
          stream.error_block = 0;
        end
        2: begin
          stream.tlast_mode = TLAST_EARLY;
          stream.error_block = 1;
          stream.error_beat = 0;
        end
        3: begin
          stream.tlast_mode = TLAST_MISSING;
          stream.error_block = 1;
        end
        4: begin
          // length 4 started against blocks sized for 5, so beat 255 lacks tlast
          started = short_case;
          stream.mismatch_index = 255;
        end
        5: begin
          // length 5 started against blocks sized for 4, so beat 255 carries tlast
          stream = new(short_case);
          stream.drain_beats = 60;
          stream.mismatch_index = 255;
        end
        default: begin
          // a missing tlast on the only group of B, where the tiles wait for its last row
          started = short_case;
          stream = new(short_case);
          stream.drain_beats = 30;
          stream.tlast_mode = TLAST_MISSING;
          stream.error_block = 1;
        end
      endcase
      policy = new();
      start_job(started, stream, policy);
      while (!u_stream.error_seen) begin
        @(posedge clk);
      end
      u_transcript.disarm();
      while (u_stream.running) begin
        @(posedge clk);
      end
      expect_read(ADDR_ERROR, {29'h0, ERROR_STREAM}, 32'hFFFF_FFFF, "ERROR after a tlast error");
      expect_read(ADDR_STATUS, 32'h2, 32'hFFFF_FF0F, "STATUS while draining");
      expect_access(KIND_WRITE, ADDR_CTRL, CTRL_START | 32'd5, STATUS_ERROR, "start while ERROR.STREAM is set");
      expect_read(ADDR_ERROR, {29'h0, ERROR_STREAM | ERROR_REFUSED}, 32'hFFFF_FFFF, "ERROR after a refused start");
      expect_read(ADDR_EQ_ROW + 10'd7, reduce(data.eq_row[7]), 32'hFFFF_FFFF, "EQ_ROW after an abort");
      // every tile has ended its pass
      for (int t = 0; t < 8; t++) begin
        expect_read(ADDR_TILE + 10'(16 * t), 32'h0, 32'h0000_0001, "TILE_STATUS after an abort");
      end
      u_stream.end_drain_check();
      expect_access(KIND_WRITE, ADDR_ERROR, 32'h7, STATUS_DONE, "ERROR clear");
      u_stream.disarm();
      expect_read(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the clear");
      expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FF0F, "STATUS after the clear");
      if (scenario % 2 == 1) begin
        run_job(data);
      end
    end
    abort_table_sweep(short_case, 0);
    abort_table_sweep(short_case, 1);
    load_tables(data);
    run_job(data);
  endtask

  // TABLE ACCESS AT A TLAST ABORT
  // The offending beat comes early in block B, while block A's readout still
  // reads the row table, and is held back until the access has been sent, then
  // released in each cycle of a window around the access. The read-back after
  // the drain shows a write that was lost.
  task automatic abort_table_sweep(CaseData data, bit write);
    StreamJob stream;
    TranscriptPolicy policy;
    RingRequest request;
    int error_index;
    int pauses [$];
    logic [9:0] address;
    for (int i = 0; i < 40; i++) begin
      ring_send(KIND_WRITE, ADDR_EQ_COL + 10'(64 * write + i), 32'h00AB_0000 + 32'(64 * write + i));
    end
    ring_wait_all();
    for (int delay = 0; delay < 40; delay++) begin
      address = ADDR_EQ_COL + 10'(64 * write + delay);
      error_index = (1 << (data.n + 4)) + 64;
      stream = new(data);
      stream.tlast_mode = TLAST_EARLY;
      stream.error_block = 1;
      stream.error_beat = 64;
      stream.drain_beats = 4;
      policy = new();
      pauses = '{error_index};
      start_job(data, stream, policy, pauses);
      while (!u_stream.paused) @(posedge clk);
      request = new(write ? KIND_WRITE : KIND_READ, address, 32'h00CD_0000 + 32'(delay));
      ring_post(request);
      while (request.inject_cycle < 0) @(posedge clk);
      repeat (delay) @(posedge clk);
      u_stream.releases = 1;
      while (!u_stream.error_seen) @(posedge clk);
      u_transcript.disarm();
      while (u_stream.running) @(posedge clk);
      ring_wait_all();
      u_stream.end_drain_check();
      expect_access(KIND_WRITE, ADDR_ERROR, 32'h7, STATUS_DONE, "ERROR clear after an abort");
      u_stream.disarm();
      ring_send(KIND_READ, address, 32'h0);
      ring_wait_all();
    end
  endtask

  task automatic refused_round(string where);
    expect_access(KIND_READ, ADDR_EQ_ROW + 10'd5, 32'h0, STATUS_ERROR, {"EQ_ROW read ", where});
    expect_access(KIND_WRITE, ADDR_EQ_ROW + 10'd6, 32'h1234_5678, STATUS_ERROR, {"EQ_ROW write ", where});
    expect_access(KIND_READ, ADDR_EQ_COL + 10'd200, 32'h0, STATUS_ERROR, {"EQ_COL read ", where});
    expect_access(KIND_WRITE, ADDR_EQ_COL + 10'd255, 32'hFFFF_FFFF, STATUS_ERROR, {"EQ_COL write ", where});
    expect_access(KIND_WRITE, ADDR_CTRL, 32'h7, STATUS_ERROR, {"CTRL write ", where});
    expect_access(KIND_WRITE, ADDR_CTRL, CTRL_START | 32'd6, STATUS_ERROR, {"start ", where});
    expect_read(ADDR_ERROR, {29'h0, ERROR_REFUSED}, 32'hFFFF_FFFF, {"ERROR.REFUSED ", where});
    expect_access(KIND_WRITE, ADDR_ERROR, {29'h0, ERROR_REFUSED}, STATUS_DONE, {"ERROR clear ", where});
    expect_read(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, {"ERROR cleared ", where});
    expect_read(ADDR_CTRL, 32'd6, 32'hFFFF_FFFF, {"CTRL read ", where});
    expect_access(KIND_WRITE, ADDR_STATUS, 32'h0, STATUS_ERROR, {"STATUS write ", where});
    expect_access(KIND_READ, 10'h203, 32'h0, STATUS_ERROR, {"unmapped read ", where});
    expect_access(KIND_WRITE, 10'h2FF, 32'h0, STATUS_ERROR, {"unmapped write ", where});
    ring_send(KIND_READ, ADDR_STATUS, 32'h0);
    for (int t = 0; t < 8; t++) begin
      ring_send(KIND_READ, ADDR_TILE + 10'(16 * t), 32'h0);
    end
    ring_wait_all();
  endtask

  task automatic test_refused();
    CaseData data;
    StreamJob stream;
    TranscriptPolicy policy;
    int pauses [$];
    watchdog_ns = 200_000;
    data = load_case("len6");
    load_tables(data);

    // refused accesses in each phase of one job
    stream = new(data);
    policy = new();
    policy.hold_round = 0;
    pauses = '{600, 1024 + 600};
    start_job(data, stream, policy, pauses);
    while (!u_stream.paused) @(posedge clk);
    repeat (300) @(posedge clk);
    register_model.phase_expect = PHASE_FOLD_A;
    for (int t = 0; t < 8; t++) begin
      register_model.tile_status_value[t] = {PASS_FOLD[2:0], 1'b1};
      register_model.tile_status_mask[t] = 4'hF;
    end
    refused_round("in fold A");
    u_stream.releases = 1;
    while (u_stream.paused) @(posedge clk);
    while (!u_stream.paused) @(posedge clk);
    repeat (300) @(posedge clk);
    register_model.phase_expect = PHASE_FOLD_B;
    refused_round("in fold B");
    u_stream.releases = 2;

    while (!u_transcript.showing(0)) @(posedge clk);
    register_model.phase_expect = PHASE_ROUND;
    register_model.round_expect = 0;
    for (int t = 0; t < 8; t++) begin
      register_model.tile_status_value[t] = {PASS_EVAL[2:0], 1'b0};
    end
    refused_round("in round 0");
    register_model.phase_expect = -1;
    register_model.round_expect = -1;
    for (int t = 0; t < 8; t++) begin
      register_model.tile_status_mask[t] = 4'h0;
    end
    u_transcript.hold_released = 1;
    finish_job(data, 0);
    check_idle_registers();

    // the same job again shows the tables unchanged
    policy = new();
    policy.hold_round = 2;
    stream = new(data);
    start_job(data, stream, policy);
    while (!u_transcript.showing(2)) @(posedge clk);
    register_model.phase_expect = PHASE_ROUND;
    register_model.round_expect = 2;
    for (int t = 0; t < 8; t++) begin
      register_model.tile_status_value[t] = {PASS_BIND_EVAL[2:0], 1'b0};
      register_model.tile_status_mask[t] = 4'hF;
    end
    refused_round("in round 2");
    register_model.phase_expect = -1;
    register_model.round_expect = -1;
    u_transcript.hold_released = 1;
    finish_job(data, 1);

    // final word waiting
    policy = new();
    policy.hold_round = data.n;
    stream = new(data);
    start_job(data, stream, policy);
    while (!u_transcript.showing(data.n)) @(posedge clk);
    register_model.phase_expect = PHASE_FINAL;
    for (int t = 0; t < 8; t++) begin
      register_model.tile_status_value[t] = {PASS_BIND_LAST[2:0], 1'b0};
      register_model.tile_status_mask[t] = 4'hF;
    end
    refused_round("with the final word waiting");
    register_model.phase_expect = -1;
    u_transcript.hold_released = 1;
    finish_job(data, 1);

    // lengths outside 4 to 11
    expect_access(KIND_WRITE, ADDR_ERROR, 32'h7, STATUS_DONE, "ERROR clear");
    for (int length = 0; length < 16; length++) begin
      if (length < 4 || length > 11) begin
        expect_access(KIND_WRITE, ADDR_CTRL, CTRL_START | 32'(length), STATUS_ERROR, "start with a bad length");
        expect_read(ADDR_ERROR, {29'h0, ERROR_LENGTH}, 32'hFFFF_FFFF, "ERROR.LENGTH");
        expect_read(ADDR_CTRL, 32'd6, 32'hFFFF_FFFF, "CTRL after a refused start");
        expect_access(KIND_WRITE, ADDR_ERROR, {29'h0, ERROR_LENGTH}, STATUS_DONE, "ERROR.LENGTH clear");
      end
    end
    expect_access(KIND_WRITE, ADDR_CTRL, 32'd3, STATUS_DONE, "CTRL write without START");
    expect_read(ADDR_CTRL, 32'd3, 32'hFFFF_FFFF, "CTRL.LENGTH set without START");
    expect_access(KIND_WRITE, ADDR_CTRL, 32'd15, STATUS_DONE, "CTRL write without START");
    expect_read(ADDR_CTRL, 32'd15, 32'hFFFF_FFFF, "CTRL.LENGTH set without START");
    expect_read(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after CTRL writes");
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FF0F, "STATUS after refused starts");
    for (int t = 0; t < 8; t++) begin
      expect_access(KIND_WRITE, ADDR_TILE + 10'(16 * t), 32'h1, STATUS_ERROR, "TILE_STATUS write");
      expect_access(KIND_WRITE, ADDR_TILE + 10'(16 * t + 1), 32'h1, STATUS_ERROR, "TILE_PRODUCTS write");
    end
    expect_access(KIND_READ, 10'h380, 32'h0, STATUS_ERROR, "read beyond the tiles");
    expect_access(KIND_READ, 10'h30F, 32'h0, STATUS_ERROR, "unmapped tile register");
    data = load_case("len5");
    load_tables(data);
    run_job(data);
  endtask

  task automatic test_noncanonical();
    CaseData data;
    watchdog_ns = 200_000;
    data = load_case("noncanonical");
    load_tables(data);
    for (int i = 0; i < 512; i++) begin
      ring_send(KIND_READ, 10'(i), 32'h0);
    end
    ring_wait_all();
    expect_access(KIND_WRITE, ADDR_EQ_ROW + 10'd9, 32'hFFFF_FFFF, STATUS_DONE, "EQ_ROW write 0xFFFFFFFF");
    expect_read(ADDR_EQ_ROW + 10'd9, 32'h1, 32'hFFFF_FFFF, "EQ_ROW written as 0xFFFFFFFF");
    expect_access(KIND_WRITE, ADDR_EQ_COL + 10'd9, 32'h7FFF_FFFF, STATUS_DONE, "EQ_COL write p");
    expect_read(ADDR_EQ_COL + 10'd9, 32'h0, 32'hFFFF_FFFF, "EQ_COL written as p");
    expect_access(KIND_WRITE, ADDR_EQ_COL + 10'd10, 32'h8000_0000, STATUS_DONE, "EQ_COL write 2^31");
    expect_read(ADDR_EQ_COL + 10'd10, 32'h1, 32'hFFFF_FFFF, "EQ_COL written as 2^31");
    load_tables(data);
    run_job(data);
    data = load_case("ones");
    load_tables(data);
    run_job(data);
  endtask

  task automatic test_ring();
    CaseData data;
    int address;
    watchdog_ns = 200_000;

    // tile registers of every tile after reset
    for (int t = 0; t < 8; t++) begin
      expect_read(ADDR_TILE + 10'(16 * t), 32'h0, 32'hFFFF_FFF1, "TILE_STATUS after reset");
      expect_read(ADDR_TILE + 10'(16 * t + 1), 32'h0, 32'hFFFF_FFFF, "TILE_PRODUCTS after reset");
      expect_access(KIND_READ, ADDR_TILE + 10'(16 * t + 2), 32'h0, STATUS_ERROR, "unmapped tile register read");
      expect_access(KIND_WRITE, ADDR_TILE + 10'(16 * t + 2), 32'h1, STATUS_ERROR, "unmapped tile register write");
      for (int r = 3; r < 16; r += 4) begin
        ring_send(KIND_READ, ADDR_TILE + 10'(16 * t + r), 32'h0);
      end
    end
    for (int a = 10'h380; a < 10'h400; a += 37) begin
      ring_send(KIND_WRITE, 10'(a), 32'h5);
    end
    ring_wait_all();

    // forwarded and foreign frames mixed with requests
    ring_foreign_percent = 30;
    ring_gap_max = 3;
    ring_idle_free_percent = 20;
    for (int i = 0; i < 160; i++) begin
      int pick;
      pick = $urandom_range(9);
      address = $urandom_range(511);
      if (pick < 3) begin
        ring_send(2'($urandom_range(2, 1)), 10'($urandom), 32'($urandom), 4'($urandom_range(15, 1)));
      end else if (pick < 6) begin
        ring_send(KIND_WRITE, 10'(address), 32'($urandom));
        ring_send(KIND_READ, 10'(address), 32'h0);
      end else if (pick < 8) begin
        ring_send(KIND_WRITE, 10'(address), 32'($urandom));
        ring_send(KIND_WRITE, 10'(address), $urandom_range(3) == 0 ? 32'hFFFF_FFFF : 32'($urandom));
        ring_send(KIND_READ, 10'(address), 32'h0);
      end else begin
        ring_send(KIND_READ, $urandom_range(1) ? ADDR_STATUS : ADDR_CTRL, 32'h0);
      end
    end
    for (int hop = 0; hop < 16; hop++) begin
      ring_send(KIND_READ, 10'(hop), 32'h0, 4'(hop));
      ring_send(KIND_WRITE, ADDR_EQ_COL + 10'(hop), 32'(hop * 3 + 1), 4'(hop));
    end
    ring_wait_all();
    ring_foreign_percent = 0;
    ring_gap_max = 0;
    ring_idle_free_percent = 0;

    // a full queue: with clk stopped nothing is executed, so the fifth request is retried
    @(posedge ring_clk);
    clk_pause = 1;
    for (int i = 0; i < 10; i++) begin
      ring_send(KIND_READ, 10'(i), 32'h0);
    end
    repeat (80) @(posedge ring_clk);
    clk_pause = 0;
    ring_wait_all();
    if (u_ring.retry_responses == 0) begin
      fail("no retry response was seen with the request queue full");
    end

    // a job with ring traffic alongside
    data = load_case("len4");
    load_tables(data);
    ring_foreign_percent = 10;
    ring_gap_max = 2;
    fork
      run_job(data);
      begin
        repeat (40) @(posedge ring_clk);
        for (int i = 0; i < 40; i++) begin
          int pick;
          pick = $urandom_range(5);
          if (pick == 0) begin
            ring_send(KIND_READ, ADDR_STATUS, 32'h0);
          end else if (pick == 1) begin
            ring_send(KIND_READ, ADDR_ERROR, 32'h0);
          end else if (pick == 2) begin
            ring_send(KIND_READ, ADDR_TILE + 10'($urandom_range(7) * 16 + $urandom_range(2)), 32'h0);
          end else if (pick == 3) begin
            ring_send(KIND_READ, ADDR_CTRL, 32'h0);
          end else begin
            ring_send(KIND_READ, 10'($urandom_range(511)), 32'h0);
          end
          repeat ($urandom_range(12)) @(posedge ring_clk);
        end
      end
    join
    ring_wait_all();
    ring_foreign_percent = 0;
    ring_gap_max = 0;
    check_idle_registers();
    for (int t = 0; t < 8; t++) begin
      ring_send(KIND_READ, ADDR_TILE + 10'(16 * t + 1), 32'h0);
    end
    ring_wait_all();
  endtask

  task automatic test_final_flag();
    CaseData data;
    StreamJob stream;
    TranscriptPolicy policy;
    longint accepted;
    watchdog_ns = 300_000;

    // length 11 with the final word held
    data = load_case("workload");
    load_tables(data);
    policy = new();
    policy.hold_round = data.n;
    stream = new(data);
    start_job(data, stream, policy);
    while (!u_transcript.showing(data.n)) @(posedge clk);
    repeat (2000) @(posedge clk);
    u_transcript.hold_released = 1;
    finish_job(data, 1);

    // a tlast abort with the last final word still on round_data, then a full job
    data = load_case("len4");
    load_tables(data);
    stream = new(data);
    stream.drain_beats = 30;
    stream.tlast_mode = TLAST_MISSING;
    stream.error_block = 1;
    policy = new();
    start_job(data, stream, policy);
    while (!u_stream.error_seen) @(posedge clk);
    u_transcript.disarm();
    while (u_stream.running) @(posedge clk);
    expect_read(ADDR_ERROR, {29'h0, ERROR_STREAM}, 32'hFFFF_FFFF, "ERROR after a tlast error");
    u_stream.end_drain_check();
    expect_access(KIND_WRITE, ADDR_ERROR, 32'h7, STATUS_DONE, "ERROR clear");
    u_stream.disarm();
    run_job(data);

    // back to back: the next start is posted in the cycle that the final word is taken
    stream = new(data);
    policy = new();
    start_job(data, stream, policy);
    while (!u_transcript.finished()) @(posedge clk);
    finish_job(data, 1);
    accepted = u_transcript.accept_cycle[data.n];
    run_job(data);
    $display("back to back: first beat of the second job %0d cycles after the final word of the first",
             u_stream.first_accept[0] - accepted);

    // rst_n with the final word waiting, then the job after it
    reset_during(data, 5);
    run_job(data);
    check_idle_registers();
  endtask

  // rst_n in mid-traffic, then the job after it
  task automatic reset_during(CaseData data, int scenario);
    StreamJob stream;
    TranscriptPolicy policy;
    int pauses [$];
    stream = new(data);
    policy = new();
    pauses = {};
    case (scenario)
      0: pauses = '{200};
      1: pauses = '{512 + 300};
      2: policy.hold_round = 2;
      3: policy.hold_challenge = 1;
      5: policy.hold_round = data.n;
      default: policy.hold_round = 0;
    endcase
    start_job(data, stream, policy, pauses);
    case (scenario)
      0, 1: begin
        while (!u_stream.paused) @(posedge clk);
        repeat ($urandom_range(100, 5)) @(posedge clk);
      end
      2: while (!u_transcript.showing(2)) @(posedge clk);
      3: while (!u_transcript.awaiting(1)) @(posedge clk);
      5: while (!u_transcript.showing(data.n)) @(posedge clk);
      default: begin
        while (!stream_fold_done) @(posedge clk);
        repeat ($urandom_range(30)) @(posedge clk);
      end
    endcase
    // ring requests queued and in execution at the reset
    for (int i = 0; i < 6; i++) begin
      ring_send(KIND_READ, i % 2 ? ADDR_STATUS : ADDR_TILE + 10'(16 * i), 32'h0);
    end
    ring_send(KIND_WRITE, ADDR_EQ_ROW + 10'd1, data.eq_row[1]);
    repeat ($urandom_range(40, 5)) @(posedge clk);
    pulse_clk_reset(32);

    // the first cycle after the reset: offers that must wait for the next start
    u_transcript.disarm();
    while (u_stream.running) @(posedge clk);
    @(negedge clk);
    force_offers();
    ring_send(KIND_READ, ADDR_CTRL, 32'h0);
    repeat (40) @(posedge clk);
    release_offers();
    ring_wait_all();
    expect_read(ADDR_CTRL, 32'd11, 32'hFFFF_FFFF, "CTRL.LENGTH after rst_n");
    expect_read(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after rst_n");
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FF0F, "STATUS after rst_n");
    for (int t = 0; t < 8; t++) begin
      expect_read(ADDR_TILE + 10'(16 * t + 1), 32'h0, 32'hFFFF_FFFF, "TILE_PRODUCTS after rst_n");
      expect_read(ADDR_TILE + 10'(16 * t), 32'h0, 32'hFFFF_FFF1, "TILE_STATUS after rst_n");
    end
  endtask

  // The fabric and the transcript unit offer a beat and a challenge that the engine must not take.
  task automatic force_offers();
    u_stream.offer_idle_beat();
    u_transcript.offer_stray_challenge();
  endtask

  task automatic release_offers();
    u_stream.stop_idle_beat();
    u_transcript.withdraw_stray_challenge();
  endtask

  task automatic test_reset_clk();
    CaseData data;
    watchdog_ns = 200_000;
    data = load_case("len5");
    load_tables(data);
    for (int scenario = 0; scenario < 5; scenario++) begin
      reset_during(data, scenario);
    end
    run_job(data);
    expect_read(ADDR_EQ_ROW + 10'd1, reduce(data.eq_row[1]), 32'hFFFF_FFFF, "EQ_ROW after rst_n");
  endtask

  task automatic test_reset_ring();
    CaseData data;
    bit sweeping;
    watchdog_ns = 200_000;
    data = load_case("len5");
    load_tables(data);
    sweeping = 1;
    fork
      begin
        while (sweeping) begin
          run_job(data);
        end
      end
      begin
        for (int point = 0; point < 18; point++) begin
          RingRequest probe;
          repeat (30) @(posedge ring_clk);
          while (start_in_flight) @(posedge ring_clk);
          ring_reset_busy = 1;
          // a request whose frame, crossing or response the reset meets
          probe = new(point % 3 == 0 ? KIND_WRITE : KIND_READ,
                      point % 3 == 0 ? ADDR_ERROR : (point % 3 == 1 ? ADDR_STATUS : ADDR_TILE + 10'(16 * (point % 8) + 1)),
                      32'h0);
          ring_post(probe);
          while (probe.first_cycle < 0) @(posedge ring_clk);
          repeat (point) @(posedge ring_clk);
          pulse_ring_reset(12, 0.2 + 0.27 * real'(point % 9));
          @(posedge ring_clk);
          ring_send(KIND_READ, ADDR_CTRL, 32'h0);
          ring_wait_all();
          ring_reset_busy = 0;
        end
        sweeping = 0;
      end
    join
    expect_read(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after ring resets");
  endtask

  task automatic test_reset_both();
    CaseData data;
    watchdog_ns = 200_000;
    data = load_case("len4");

    for (int point = 0; point < 12; point++) begin
      RingRequest probe;
      // random traffic, then both resets in one cycle of a ring transfer
      ring_foreign_percent = 20;
      ring_idle_free_percent = 30;
      probe = new(KIND_READ, point % 2 ? ADDR_STATUS : ADDR_CTRL, 32'h0);
      ring_post(probe);
      while (probe.first_cycle < 0) @(posedge ring_clk);
      repeat (point) @(posedge ring_clk);
      case (point % 4)
        0: fork
             pulse_clk_reset(32);
             pulse_ring_reset(12, 0.9);
           join
        1: begin
             fork
               pulse_clk_reset(64);
               begin
                 repeat (3) @(posedge ring_clk);
                 pulse_ring_reset(12, 1.7);
               end
             join
           end
        2: begin
             fork
               pulse_ring_reset(16, 2.3);
               begin
                 repeat (40) @(posedge clk);
                 pulse_clk_reset(32);
               end
             join
           end
        default: begin
             fork
               pulse_clk_reset(40);
               begin
                 repeat (8) @(posedge clk);
                 pulse_ring_reset(12, 3.1);
               end
             join
           end
      endcase
      ring_foreign_percent = 0;
      ring_idle_free_percent = 0;
      @(posedge ring_clk);
      ring_send(KIND_READ, ADDR_CTRL, 32'h0);
      ring_wait_all();
      expect_read(ADDR_CTRL, 32'd11, 32'hFFFF_FFFF, "CTRL after both resets");
      expect_read(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after both resets");
    end
    load_tables(data);
    run_job(data);
  endtask

  // MAIN
  initial begin
    register_model = new();
    error_count = 0;
    stream_fold_done = 0;
    ring_gap_max = 0;
    ring_foreign_percent = 0;
    ring_free_percent = 100;
    ring_idle_free_percent = 0;
    ring_reset_busy = 0;
    start_in_flight = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk_check_enable = 0;
    ring_check_enable = 0;
    clk_reset_grace = 1;
    clk_reset_hold = 0;
    clk_reset_start = 0;
    clk_reset_end = -1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    if (test_name == "reset_both") begin
      // Traffic on a design that has not been reset yet. Nothing is judged until the resets have acted.
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      ring_foreign_percent = 50;
      ring_idle_free_percent = 50;
      repeat (20) begin
        repeat ($urandom_range(20)) @(negedge clk);
        u_stream.offer_idle_beat();
        u_transcript.offer_stray_challenge();
        repeat ($urandom_range(20)) @(negedge clk);
        u_stream.stop_idle_beat();
        u_transcript.withdraw_stray_challenge();
      end
      repeat (20) @(posedge ring_clk);
      ring_foreign_percent = 0;
      ring_idle_free_percent = 0;
    end
    initial_reset();

    case (test_name)
      "workload":     test_workload();
      "lengths":      test_lengths();
      "gaps":         test_gaps();
      "backpressure": test_backpressure();
      "tlast":        test_tlast();
      "refused":      test_refused();
      "noncanonical": test_noncanonical();
      "ring":         test_ring();
      "reset_clk":    test_reset_clk();
      "reset_ring":   test_reset_ring();
      "reset_both":   test_reset_both();
      "final_flag":   test_final_flag();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    ring_wait_all();
    repeat (20) @(posedge clk);
    if (u_ring.outstanding.size() != 0 || u_stream.running) begin
      fail("the run ended with requests held or the stream running");
    end
    $display("test %s: %0d round words checked, %0d ring responses, %0d retries, %0d frames forwarded, %0d requests taken in a clk reset",
             test_name, u_transcript.words_checked, u_ring.responses, u_ring.retry_responses, u_ring.forwarded_frames, u_ring.reset_errors);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
