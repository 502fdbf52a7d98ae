module peacock_transcript
  import peacock_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        round_valid,
  input  logic [95:0] round_data,
  output logic        round_ready,
  input  logic        chal_ready,
  output logic        chal_valid,
  output logic [31:0] chal_data
);

  typedef enum int {IDLE, FOLD, DUE, SHOWN, WAIT, DONE} state_t;

  state_t          state;
  CaseData         job;
  TranscriptPolicy policy;
  int              n;
  int              word_index;
  int              chal_next;
  logic [95:0]     shown_word;
  longint          rise_cycle [17];
  longint          accept_cycle [17];
  longint          chal_cycle [16];
  bit              chal_taken;
  int              chal_wait;
  int              ready_span;
  bit              hold_released;
  bit              hold_chal_released;
  int              words_checked;
  int              wait_cycles;

  initial begin
    round_ready = 1'b0;
    chal_valid = 1'b0;
    chal_data = 32'h0;
    state = IDLE;
    job = null;
    policy = new();
    n = 0;
    word_index = 0;
    chal_next = 0;
    shown_word = '0;
    chal_taken = 0;
    chal_wait = 0;
    ready_span = 0;
    hold_released = 0;
    hold_chal_released = 0;
    words_checked = 0;
    wait_cycles = 0;
  end

  function automatic void arm(CaseData data, TranscriptPolicy job_policy);
    job = data;
    policy = job_policy;
    n = data.n;
    word_index = 0;
    chal_next = 0;
    hold_released = 0;
    hold_chal_released = 0;
    for (int i = 0; i < 17; i++) begin
      rise_cycle[i] = -1;
      accept_cycle[i] = -1;
    end
    for (int i = 0; i < 16; i++) begin
      chal_cycle[i] = -1;
    end
    state = FOLD;
  endfunction

  function automatic void disarm();
    state = IDLE;
  endfunction

  function automatic bit showing(int word);
    return state == SHOWN && word_index == word;
  endfunction

  function automatic bit awaiting(int challenge);
    return state == WAIT && chal_next == challenge;
  endfunction

  // A stray challenge that the engine must leave waiting.
  function automatic void offer_stray_challenge();
    chal_valid = 1'b1;
    chal_data = 32'($urandom);
  endfunction

  function automatic void withdraw_stray_challenge();
    chal_valid = 1'b0;
  endfunction

  function automatic bit finished();
    return state == DONE;
  endfunction

  // ROUND AND CHALLENGE CHECKS
  always @(posedge clk) begin
    longint cycle;
    cycle = clk_cycle - 1;
    chal_taken = 0;
    if (clk_check_enable && !clk_reset_grace) begin
      if (clk_reset_hold) begin
        if (round_valid !== 1'b0) begin
          fail("round_valid not low while rst_n is asserted");
        end
        if (chal_ready !== 1'b0) begin
          fail("chal_ready not low while rst_n is asserted");
        end
      end else begin
        case (state)
          IDLE, FOLD, DONE: begin
            if (round_valid !== 1'b0) begin
              fail($sformatf("round_valid high with no word due (word %0d of the job)", word_index));
            end
            if (chal_ready !== 1'b0) begin
              fail("chal_ready high with no challenge awaited");
            end
            if (state == FOLD && stream_fold_done) begin
              state = DUE;
            end
          end
          DUE: begin
            if (chal_ready !== 1'b0) begin
              fail($sformatf("chal_ready high before round word %0d was accepted", word_index));
            end
            if (round_valid === 1'b1) begin
              rise_cycle[word_index] = cycle;
              shown_word = round_data;
              words_checked++;
              if (round_data[95] !== (word_index == n)) begin
                fail($sformatf("%s word %0d has the final flag %b, expected %b",
                               job.name, word_index, round_data[95], word_index == n));
              end
              if (round_data !== job.round_word[word_index]) begin
                fail($sformatf("%s word %0d is %024h, expected %024h", job.name, word_index, round_data, job.round_word[word_index]));
              end
              state = SHOWN;
            end
          end
          SHOWN: begin
            if (chal_ready !== 1'b0) begin
              fail($sformatf("chal_ready high before round word %0d was accepted", word_index));
            end
            if (round_valid !== 1'b1) begin
              fail($sformatf("round_valid dropped before word %0d was accepted", word_index));
            end else if (round_data[95] !== shown_word[95]) begin
              fail($sformatf("the final flag of word %0d changed before the word was accepted", word_index));
            end else if (round_data !== shown_word) begin
              fail($sformatf("round_data changed before word %0d was accepted", word_index));
            end
          end
          WAIT: begin
            if (round_valid !== 1'b0) begin
              fail($sformatf("round_valid high while challenge %0d is awaited", chal_next));
            end
            wait_cycles++;
            if (wait_cycles > 1000) begin
              fail($sformatf("challenge %0d not taken within 1000 cycles", chal_next));
              wait_cycles = 0;
            end
            if (chal_ready === 1'b1 && chal_valid) begin
              chal_cycle[chal_next] = cycle;
              chal_next++;
              chal_taken = 1;
              state = DUE;
            end
          end
          default: ;
        endcase

        if (state == SHOWN && round_valid === 1'b1 && round_ready) begin
          accept_cycle[word_index] = cycle;
          word_index++;
          if (word_index == n + 1) begin
            state = DONE;
            register_model.job_end();
            register_model.job_products(n);
          end else begin
            state = WAIT;
            wait_cycles = 0;
          end
        end
      end
    end
  end

  // TRANSCRIPT UNIT
  // Outputs change on the falling edge, after the checks above have seen the last transfer.
  always @(negedge clk) begin
    bit offer;
    if (!rst_n) begin
      round_ready = 1'b0;
      chal_valid = 1'b0;
      ready_span = 0;
    end else begin
      if (policy.hold_round >= 0 && word_index == policy.hold_round && !hold_released && state != IDLE) begin
        round_ready = 1'b0;
      end else if (ready_span > 0) begin
        ready_span--;
        round_ready = 1'b0;
      end else if ($urandom_range(99) < policy.ready_percent) begin
        round_ready = 1'b1;
      end else begin
        round_ready = 1'b0;
        ready_span = policy.ready_span_max > 0 ? $urandom_range(policy.ready_span_max) : 0;
      end

      if (chal_taken) begin
        chal_valid = 1'b0;
        chal_wait = policy.chal_delay_max > 0 ? $urandom_range(policy.chal_delay_max) : 0;
      end
      offer = 0;
      if (!chal_valid && job != null && chal_next < n && (state == DUE || state == SHOWN || state == WAIT)) begin
        if (policy.hold_challenge == chal_next && !hold_chal_released) begin
          offer = 0;
        end else if (state == WAIT) begin
          if (chal_wait > 0) begin
            chal_wait--;
          end else begin
            offer = 1;
          end
        end else if (policy.chal_early && word_index == chal_next) begin
          offer = 1;
        end
      end
      if (offer) begin
        chal_valid = 1'b1;
        chal_data = job.challenge[chal_next];
      end
    end
  end

endmodule
