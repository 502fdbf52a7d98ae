package peacock_tb_pkg;

  // FIELD AND RING CONSTANTS
  localparam longint unsigned PRIME = 64'h7FFF_FFFF;

  localparam logic [1:0] KIND_FREE     = 2'd0;
  localparam logic [1:0] KIND_READ     = 2'd1;
  localparam logic [1:0] KIND_WRITE    = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  localparam logic [3:0] STATUS_DATA  = 4'd0;
  localparam logic [3:0] STATUS_DONE  = 4'd1;
  localparam logic [3:0] STATUS_RETRY = 4'd2;
  localparam logic [3:0] STATUS_ERROR = 4'd3;

  localparam logic [9:0] ADDR_EQ_ROW = 10'h000;
  localparam logic [9:0] ADDR_EQ_COL = 10'h100;
  localparam logic [9:0] ADDR_CTRL   = 10'h200;
  localparam logic [9:0] ADDR_STATUS = 10'h201;
  localparam logic [9:0] ADDR_ERROR  = 10'h202;
  localparam logic [9:0] ADDR_TILE   = 10'h300;

  localparam logic [31:0] CTRL_START = 32'h100;

  localparam logic [2:0] ERROR_STREAM  = 3'b001;
  localparam logic [2:0] ERROR_REFUSED = 3'b010;
  localparam logic [2:0] ERROR_LENGTH  = 3'b100;

  localparam int PHASE_IDLE   = 0;
  localparam int PHASE_FOLD_A = 1;
  localparam int PHASE_FOLD_B = 2;
  localparam int PHASE_ROUND  = 3;
  localparam int PHASE_FINAL  = 5;

  localparam int PASS_FOLD      = 0;
  localparam int PASS_EVAL      = 1;
  localparam int PASS_BIND_EVAL = 2;
  localparam int PASS_BIND_LAST = 3;

  localparam int MAX_OUTSTANDING = 4;

  // Cycles around a clk-domain event in which a ring request may see either side of it.
  localparam longint EVENT_MARGIN = 24;

  // Ring cycles after a reset ends in which a taken request may still be retried.
  localparam int HANDSHAKE_RING_CYCLES = 60;

  // COMMON BENCH STATE
  int unsigned error_count;
  longint      clk_cycle;           // clk cycles since time zero
  longint      ring_cycle;          // ring_clk cycles since time zero
  bit          clk_check_enable;    // clk-domain outputs are judged
  bit          clk_reset_grace;     // rst_n asserted, synchronized assertion may not have acted yet
  bit          clk_reset_hold;      // rst_n has acted, clk-domain ports must be low
  longint      clk_reset_start;     // clk cycle of the last rst_n assertion
  longint      clk_reset_end;       // clk cycle of the last rst_n release (-1 while asserted)
  bit          stream_fold_done;    // last beat of block B accepted

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL clk %0d ring %0d: %s", clk_cycle, ring_cycle, message);
    if (error_count >= 8) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  // FIELD ARITHMETIC
  function automatic logic [31:0] reduce(logic [31:0] value);
    return 32'({32'b0, value} % PRIME);
  endfunction

  function automatic logic [63:0] xorshift(logic [63:0] state);
    logic [63:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic int ceil_div(int value, int divisor);
    return (value + divisor - 1) / divisor;
  endfunction

  // ROUND SCHEDULE
  // The tile is built with four multipliers. A bind-and-evaluate group takes
  // seven products and two read cycles, so a round of G groups spends
  // max(ceil(7G / MULTIPLIERS), 2G) cycles on its groups. The round word
  // follows the challenge by that plus 24 cycles: four to start the tiles, 11
  // from the last group's second read to its final accumulator update, and
  // nine from there to round_valid.
  localparam int MULTIPLIERS = 4;
  localparam int GROUP_PRODUCTS = 7;
  localparam int GROUP_READS = 2;
  localparam int ROUND_FIXED_CYCLES = 24;
  localparam int ROUND_STEP_SLACK = 2;

  function automatic int group_cycles(int groups);
    int product_cycles;
    product_cycles = ceil_div(GROUP_PRODUCTS * groups, MULTIPLIERS);
    return product_cycles > GROUP_READS * groups ? product_cycles : GROUP_READS * groups;
  endfunction

  // A request is inside a clk reset window when rst_n acted between its entry and its answer.
  function automatic bit clk_reset_overlaps(longint first, longint last);
    if (clk_reset_start < 0) begin
      return 0;
    end
    if (clk_reset_end < 0) begin
      return last >= clk_reset_start - EVENT_MARGIN;
    end
    return (last >= clk_reset_start - EVENT_MARGIN) && (first <= clk_reset_end + 5 * HANDSHAKE_RING_CYCLES);
  endfunction

  // RING REQUEST
  class RingRequest;
    logic [1:0]  kind;
    logic [3:0]  hop;
    logic [9:0]  address;
    logic [31:0] data;
    bit          done;
    bit          lost;
    logic [3:0]  status;
    logic [31:0] read_data;
    int          retries;
    int          drops;
    longint      post_cycle;
    longint      first_cycle;       // clk cycle of the first injection
    longint      taken_cycle;       // clk cycle at which the engine queued it
    bit          in_reset_window;   // queued while rst_n may have acted on the ring node
    bit          must_fail;         // queued while the clk side is in reset
    longint      inject_cycle;      // clk cycle of the last injection

    function new(logic [1:0] kind, logic [9:0] address, logic [31:0] data = 32'h0, logic [3:0] hop = 4'h0);
      this.kind = kind;
      this.address = address;
      this.data = data;
      this.hop = hop;
      done = 0;
      lost = 0;
      status = 4'hx;
      read_data = 32'h0;
      retries = 0;
      drops = 0;
      post_cycle = clk_cycle;
      first_cycle = -1;
      taken_cycle = -1;
      in_reset_window = 0;
      must_fail = 0;
      inject_cycle = -1;
    endfunction

    function string describe();
      return $sformatf("%s 0x%03h data 0x%08h", kind == KIND_WRITE ? "write" : "read", address, data);
    endfunction
  endclass

  // EXPECTED OUTCOME OF ONE REQUEST
  typedef struct {
    logic [3:0]  status;
    logic [31:0] data;
    logic [31:0] mask;
    int          table_index;
    logic [31:0] table_data;
    logic [2:0]  error_set;
    logic [2:0]  error_clear;
    bit          error_refused_unknown;
    bit          length_write;
    logic [3:0]  length_data;
    bit          start;
  } outcome_t;

  typedef struct {
    longint     cycle;
    bit         pre_active;
    logic [2:0] pre_error;
    logic [2:0] pre_error_known;
  } event_t;

  // REGISTER MODEL
  class RegisterModel;
    logic [31:0] table_value [512];
    bit          table_known [512];
    logic [3:0]  length;
    bit          length_known;
    logic [2:0]  error_bits;
    logic [2:0]  error_known;
    bit          job_active;

    // expectations set by a test while the engine is held in one state
    int          phase_expect;
    int          round_expect;
    logic [3:0]  tile_status_value [8];
    logic [3:0]  tile_status_mask [8];
    logic [31:0] products [8];
    bit          products_known;

    event_t      events [$];

    function new();
      for (int i = 0; i < 512; i++) begin
        table_value[i] = 32'h0;
        table_known[i] = 0;
      end
      clk_reset();
      events.delete();
    endfunction

    // clk reset clears the job, ERROR, LENGTH and the tile counters
    function void clk_reset();
      record_event();
      length = 4'd11;
      length_known = 1;
      error_bits = 3'b000;
      error_known = 3'b111;
      job_active = 0;
      phase_expect = -1;
      round_expect = -1;
      products_known = 1;
      for (int t = 0; t < 8; t++) begin
        products[t] = 32'h0;
        tile_status_value[t] = 4'h0;
        tile_status_mask[t] = 4'h1;
      end
    endfunction

    function void record_event();
      event_t entry;
      entry.cycle = clk_cycle;
      entry.pre_active = job_active;
      entry.pre_error = error_bits;
      entry.pre_error_known = error_known;
      events.push_back(entry);
      while (events.size() > 64) begin
        void'(events.pop_front());
      end
    endfunction

    function void job_end();
      record_event();
      job_active = 0;
      phase_expect = -1;
      round_expect = -1;
      for (int t = 0; t < 8; t++) begin
        tile_status_value[t] = {PASS_BIND_LAST[2:0], 1'b0};
        tile_status_mask[t] = 4'hF;
      end
    endfunction

    function void job_products(int n);
      longint unsigned count;
      count = (64'd1 << (n + 6)) + 3 * (64'd1 << (n - 4)) + 7 * ((64'd1 << (n - 4)) - 1) + 2;
      for (int t = 0; t < 8; t++) begin
        products[t] = products[t] + 32'(count);
      end
      products[0] = products[0] + 32'(12 + 21 + 2);
    endfunction

    function void stream_abort();
      record_event();
      job_active = 0;
      error_bits = error_bits | ERROR_STREAM;
      error_known = error_known | ERROR_STREAM;
      phase_expect = -1;
      round_expect = -1;
      products_known = 0;
      for (int t = 0; t < 8; t++) begin
        tile_status_mask[t] = 4'h1;
        tile_status_value[t] = 4'h0;
      end
    endfunction

    function void set_table(int index, logic [31:0] value);
      table_value[index] = reduce(value);
      table_known[index] = 1;
    endfunction

    function void refuse(ref outcome_t o);
      o.status = STATUS_ERROR;
      o.error_set = ERROR_REFUSED;
    endfunction

    function outcome_t predict(RingRequest request, bit active, logic [2:0] errors, logic [2:0] errors_known, bit exact_status);
      outcome_t o;
      bit write;
      int index;
      int tile;
      int offset;
      o.status = STATUS_DATA;
      o.data = 32'h0;
      o.mask = 32'hFFFF_FFFF;
      o.table_index = -1;
      o.table_data = 32'h0;
      o.error_set = 3'b000;
      o.error_clear = 3'b000;
      o.error_refused_unknown = 0;
      o.length_write = 0;
      o.length_data = 4'h0;
      o.start = 0;
      write = request.kind == KIND_WRITE;

      if (request.address < ADDR_CTRL) begin
        index = int'(request.address);
        if (active) begin
          refuse(o);
        end else if (write) begin
          o.status = STATUS_DONE;
          o.table_index = index;
          o.table_data = reduce(request.data);
        end else begin
          o.data = table_value[index];
          o.mask = table_known[index] ? 32'hFFFF_FFFF : 32'h0;
        end
      end else if (request.address == ADDR_CTRL) begin
        if (!write) begin
          o.data = {28'h0, length};
          o.mask = length_known ? 32'hFFFF_FFFF : 32'hFFFF_FFF0;
        end else if (active) begin
          refuse(o);
        end else if (request.data[8]) begin
          if (errors[0] || !errors_known[0]) begin
            refuse(o);
          end else if (request.data[3:0] < 4 || request.data[3:0] > 11) begin
            o.status = STATUS_ERROR;
            o.error_set = ERROR_LENGTH;
          end else begin
            o.status = STATUS_DONE;
            o.length_write = 1;
            o.length_data = request.data[3:0];
            o.start = 1;
          end
        end else begin
          o.status = STATUS_DONE;
          o.length_write = 1;
          o.length_data = request.data[3:0];
        end
      end else if (request.address == ADDR_STATUS) begin
        if (write) begin
          o.status = STATUS_ERROR;
          o.error_refused_unknown = 1;
        end else if (!active) begin
          o.data = {30'h0, errors[0], 1'b0};
          o.mask = errors_known[0] ? 32'hFFFF_FF0F : 32'hFFFF_FF0D;
        end else begin
          o.data = {20'h0, 4'(phase_expect < 0 ? 0 : phase_expect), 4'(round_expect < 0 ? 0 : round_expect), 4'b0001};
          o.mask = 32'hFFFF_F00F;
          if (phase_expect < 0 || !exact_status) begin
            o.mask[11:8] = 4'h0;
          end
          if (round_expect >= 0 && exact_status) begin
            o.mask[7:4] = 4'hF;
          end
        end
      end else if (request.address == ADDR_ERROR) begin
        if (write) begin
          o.status = STATUS_DONE;
          o.error_clear = request.data[2:0];
        end else begin
          o.data = {29'h0, errors};
          o.mask = {29'h1FFF_FFFF, errors_known};
        end
      end else if (request.address >= ADDR_TILE && request.address < 10'h380 && request.address[3:0] < 2) begin
        tile = int'(request.address[6:4]);
        offset = int'(request.address[3:0]);
        if (offset == 0) begin
          if (write) begin
            o.status = STATUS_ERROR;
            o.error_refused_unknown = 1;
          end else begin
            o.data = {28'h0, tile_status_value[tile]};
            o.mask = {28'hFFF_FFFF, tile_status_mask[tile]};
            if (!exact_status) begin
              o.mask = 32'hFFFF_FFF0;
            end
          end
        end else begin
          if (write) begin
            o.status = STATUS_ERROR;
            o.error_refused_unknown = 1;
          end else begin
            o.data = products[tile];
            o.mask = (products_known && !active) ? 32'hFFFF_FFFF : 32'h0;
          end
        end
      end else begin
        o.status = STATUS_ERROR;
        o.error_refused_unknown = 1;
      end
      return o;
    endfunction

    function bit fits(outcome_t o, logic [3:0] status, logic [31:0] data);
      if (status != o.status) begin
        return 0;
      end
      if (status == STATUS_DATA) begin
        return ((data ^ o.data) & o.mask) == 32'h0;
      end
      return data == 32'h0;
    endfunction

    function void apply(RingRequest request, outcome_t o, logic [31:0] data);
      if (o.table_index >= 0) begin
        table_value[o.table_index] = o.table_data;
        table_known[o.table_index] = 1;
      end
      if (request.kind == KIND_READ && request.address < ADDR_CTRL && o.status == STATUS_DATA) begin
        table_value[request.address] = data;
        table_known[request.address] = 1;
      end
      if (request.kind == KIND_READ && request.address == ADDR_ERROR) begin
        error_bits = data[2:0];
        error_known = 3'b111;
      end
      if (request.kind == KIND_READ && request.address == ADDR_CTRL) begin
        length = data[3:0];
        length_known = 1;
      end
      error_bits = (error_bits | o.error_set) & ~o.error_clear;
      error_known = error_known | o.error_set | o.error_clear;
      if (o.error_refused_unknown && !error_bits[1]) begin
        error_known[1] = 0;
      end
      if (o.length_write) begin
        length = o.length_data;
        length_known = 1;
      end
      if (o.start) begin
        record_event();
        job_active = 1;
        for (int t = 0; t < 8; t++) begin
          tile_status_mask[t] = 4'h0;
        end
      end
    endfunction

    // A request that may or may not have been executed leaves its effects unknown.
    function void forget(RingRequest request);
      outcome_t o;
      o = predict(request, job_active, error_bits, error_known, 0);
      if (o.table_index >= 0 && (!table_known[o.table_index] || table_value[o.table_index] != o.table_data)) begin
        table_known[o.table_index] = 0;
      end
      error_known = error_known & ~(o.error_set & ~error_bits) & ~o.error_clear;
      if (o.error_refused_unknown && !error_bits[1]) begin
        error_known[1] = 0;
      end
      if (o.length_write && (!length_known || length != o.length_data)) begin
        length_known = 0;
      end
      if (o.start) begin
        fail($sformatf("a start may have been lost to a ring reset (%s)", request.describe()));
      end
    endfunction

    // Judge a response against the model, allowing either side of a clk-domain event near it.
    function bit judge(RingRequest request, logic [3:0] status, logic [31:0] data, output string expected);
      outcome_t o;
      bit straddle;
      bit may_error;
      o = predict(request, job_active, error_bits, error_known, 1);
      expected = $sformatf("status %0d data 0x%08h mask 0x%08h", o.status, o.data, o.mask);
      if (fits(o, status, data)) begin
        apply(request, o, data);
        return 1;
      end
      straddle = 0;
      foreach (events[i]) begin
        if (events[i].cycle >= request.first_cycle - EVENT_MARGIN && !straddle) begin
          straddle = 1;
          o = predict(request, events[i].pre_active, events[i].pre_error, events[i].pre_error_known, 0);
          if (fits(o, status, data)) begin
            apply(request, o, data);
            return 1;
          end
          o = predict(request, job_active, error_bits, error_known, 0);
          if (fits(o, status, data)) begin
            apply(request, o, data);
            return 1;
          end
        end
      end
      may_error = request.in_reset_window || clk_reset_overlaps(request.first_cycle, clk_cycle);
      if (may_error && status == STATUS_ERROR && data == 32'h0) begin
        forget(request);
        return 1;
      end
      return 0;
    endfunction
  endclass

  RegisterModel register_model;

  // RING INJECTION QUEUE AND KNOBS
  RingRequest ring_send_queue [$];
  int         ring_gap_max;          // idle words between frames, at most
  int         ring_foreign_percent;  // frames that are not for this engine
  int         ring_free_percent;     // free slots while waiting for responses
  int         ring_idle_free_percent;
  bit         ring_check_enable;

  // CASE DATA
  class CaseData;
    string       name;
    int          n;
    logic [63:0] seed;
    logic [31:0] and_mask;
    logic [31:0] xor_mask;
    logic [31:0] eq_row [256];
    logic [31:0] eq_col [256];
    logic [31:0] challenge [16];
    logic [95:0] round_word [17];
  endclass

  // STREAM JOB
  typedef enum int {GAPS_NONE, GAPS_RANDOM, GAPS_EVERY, GAPS_DIRECTED, GAPS_BURSTS} gap_mode_t;
  typedef enum int {TLAST_NORMAL, TLAST_EARLY, TLAST_MISSING} tlast_mode_t;

  class StreamJob;
    int          n;
    logic [63:0] seed;
    logic [31:0] and_mask;
    logic [31:0] xor_mask;
    gap_mode_t   gap_mode;
    int          gap_percent;
    int          gap_max;
    int          gap_every_length;
    int          directed_phase [$];
    int          directed_length [$];
    tlast_mode_t tlast_mode;
    int          error_block;
    int          error_beat;
    int          drain_beats;
    int          mismatch_index;     // beat that breaks the tlast rule for the started length (-1 none)

    function new(CaseData data);
      n = data.n;
      seed = data.seed;
      and_mask = data.and_mask;
      xor_mask = data.xor_mask;
      gap_mode = GAPS_NONE;
      gap_percent = 0;
      gap_max = 0;
      gap_every_length = 1;
      tlast_mode = TLAST_NORMAL;
      error_block = 0;
      error_beat = 0;
      drain_beats = 0;
      mismatch_index = -1;
    endfunction
  endclass

  // TRANSCRIPT POLICY
  class TranscriptPolicy;
    int ready_percent;      // round_ready high in this share of cycles
    int ready_span_max;     // longest low span when not ready
    int chal_delay_max;     // cycles after chal_ready before a challenge is offered
    bit chal_early;         // offer each challenge before its round word is accepted
    int hold_round;         // hold round_ready low on this word until released (-1 none)
    int hold_challenge;     // hold challenge of this round until released (-1 none)

    function new();
      ready_percent = 100;
      ready_span_max = 0;
      chal_delay_max = 0;
      chal_early = 1;
      hold_round = -1;
      hold_challenge = -1;
    endfunction
  endclass

endpackage
