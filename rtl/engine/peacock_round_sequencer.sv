// Tile pass sequence of a job, round words out and challenges in.
module peacock_round_sequencer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // JOB CONTROL
  input  logic                start,
  input  logic [3:0]          length,
  input  logic                abort,
  input  logic                block_b,
  output logic                job_done,
  output logic [3:0]          phase,
  output logic [3:0]          round,

  // TILE COMMANDS
  output logic [7:0]          cmd_valid,
  output logic [2:0]          cmd_pass,
  output logic [7:0]          cmd_count,
  input  logic [7:0]          cmd_done,

  // ADDER TREE
  input  logic                total_valid,
  input  logic [30:0]         total_g0,
  input  logic [30:0]         total_g1,
  input  logic [30:0]         total_g2,
  input  logic                tree_active,
  output logic                select_mode,
  output logic                select_valid,
  output logic [2:0]          select_index,

  // GATHER INTO TILE 0
  output logic                gather_valid,
  output logic [30:0]         gather_a,
  output logic [30:0]         gather_b,

  // BROADCAST
  output logic                fold_mode,
  output logic [30:0]         challenge,
  output logic                challenge_update,

  // CHALLENGE PORT
  input  logic                chal_valid,
  output logic                chal_ready,
  input  logic [31:0]         chal_data,

  // ROUND PORT
  output logic                round_valid,
  input  logic                round_ready,
  output logic [95:0]         round_data
);

  localparam logic [2:0] PASS_FOLD = 3'd0;
  localparam logic [2:0] PASS_EVAL = 3'd1;
  localparam logic [2:0] PASS_BIND_EVAL = 3'd2;
  localparam logic [2:0] PASS_BIND_LAST = 3'd3;
  localparam logic [2:0] PASS_GATHER = 3'd4;
  localparam logic [2:0] PASS_ABORT = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    FOLD,
    PASS,
    WORD,
    WAIT_CHALLENGE,
    SETTLE,
    BIND,
    GATHER
  } state_t;

  state_t      state;
  logic [7:0]  pending;        // tiles with a pass running
  logic        final_word;
  logic [3:0]  last_tile_round;
  logic [3:0]  next_round;
  logic [3:0]  group_shift;

  assign last_tile_round = length - 4'd4;
  assign next_round = round + 4'd1;
  assign group_shift = last_tile_round - next_round;

  // CHALLENGE AND ROUND PORT REGISTERS
  logic [31:0] chal_data_q;
  logic        chal_taken;
  logic        chal_taken_q;
  logic [30:0] chal_residue;
  logic        chal_clk;
  logic        round_ready_q;
  logic        round_valid_d;
  logic        word_accepted;
  logic        load_word;
  logic        round_clk;

  peacock_clock_gate u_chal_gate (
    .clk         (clk),
    .enable      (chal_ready),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (chal_clk)
  );

  always_ff @(posedge chal_clk) begin
    chal_data_q <= chal_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chal_taken_q <= 1'b0;
      round_ready_q <= 1'b0;
      round_valid_d <= 1'b0;
    end else begin
      chal_taken_q <= chal_taken;
      round_ready_q <= round_ready;
      round_valid_d <= round_valid;
    end
  end

  // chal_valid, like round_ready, reaches the handshake logic beside its input
  // register, so chal_ready falls in the cycle after the transfer and stays
  // high without a gap while the engine waits.
  assign chal_taken = chal_valid & chal_ready;
  assign word_accepted = round_valid_d & round_ready_q;

  peacock_entry_reduce u_chal_reduce (
    .value   (chal_data_q),
    .residue (chal_residue)
  );

  // The reduction has a cycle of its own. chal_data_q holds the accepted
  // challenge from the transfer until the next round word, because chal_ready
  // stays low, so the residue is ready when SETTLE copies it to the
  // broadcast registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      challenge <= 31'd0;
    end else begin
      challenge <= chal_residue;
    end
  end

  // round_ready is the one input that also reaches logic beside its input
  // register. The word must leave round_valid in the cycle after the
  // transfer, which the registered copy is one cycle too late for.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= ~abort & (load_word | (round_valid & ~round_ready));
    end
  end

  assign load_word = (state == PASS) & total_valid;

  peacock_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (load_word),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  // Bit 95 marks the final word. Its flip-flop has no reset term: it copies
  // final_word, which the reset clears, and the gate is open in reset, so the
  // flag is 0 from the second cycle of a reset on.
  always_ff @(posedge round_clk) begin
    if (!rst_n) begin
      round_data[94:0] <= 95'd0;
    end else begin
      round_data[94:0] <= {total_g2, 1'b0, total_g1, 1'b0, total_g0};
    end
    round_data[95] <= final_word;
  end

  // GATHER
  logic [3:0] select_count;

  assign select_mode = (state == GATHER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= select_mode & total_valid & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    if (select_mode & total_valid) begin
      gather_a <= total_g0;
      gather_b <= total_g1;
    end
  end

  // PASS SEQUENCE
  // The challenge is taken in WAIT_CHALLENGE, copied to the broadcast
  // registers in SETTLE, and the next pass is issued at the end of SETTLE,
  // so bc_data is stable when cmd_valid reaches the tiles.
  assign fold_mode = (state == FOLD);
  assign challenge_update = (state == SETTLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pending <= 8'd0;
      final_word <= 1'b0;
      round <= 4'd0;
      cmd_valid <= 8'd0;
      cmd_pass <= PASS_FOLD;
      cmd_count <= 8'd0;
      chal_ready <= 1'b0;
      select_valid <= 1'b0;
      select_index <= 3'd0;
      select_count <= 4'd0;
      job_done <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      pending <= 8'd0;
      final_word <= 1'b0;
      cmd_valid <= 8'hff;
      cmd_pass <= PASS_ABORT;
      chal_ready <= 1'b0;
      select_valid <= 1'b0;
      job_done <= 1'b0;
    end else begin
      cmd_valid <= 8'd0;
      job_done <= 1'b0;
      pending <= pending & ~cmd_done;
      select_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= FOLD;
            round <= 4'd0;
            final_word <= 1'b0;
            cmd_valid <= 8'hff;
            cmd_pass <= PASS_FOLD;
            cmd_count <= 8'd1 << (length - 4'd4);
            pending <= 8'hff;
          end
        end

        FOLD: begin
          if ((pending & ~cmd_done) == 8'd0) begin
            state <= PASS;
            cmd_valid <= 8'hff;
            cmd_pass <= PASS_EVAL;
            cmd_count <= 8'd1 << last_tile_round;
            pending <= 8'hff;
          end
        end

        PASS: begin
          if (total_valid) begin
            state <= WORD;
          end
        end

        WORD: begin
          if (word_accepted) begin
            if (final_word) begin
              state <= IDLE;
              job_done <= 1'b1;
            end else begin
              state <= WAIT_CHALLENGE;
              chal_ready <= 1'b1;
            end
          end
        end

        WAIT_CHALLENGE: begin
          if (chal_taken_q) begin
            state <= SETTLE;
          end
          if (chal_taken) begin
            chal_ready <= 1'b0;
          end
        end

        SETTLE: begin
          round <= next_round;
          if (round < last_tile_round) begin
            state <= PASS;
            cmd_valid <= 8'hff;
            cmd_pass <= PASS_BIND_EVAL;
            cmd_count <= 8'd1 << group_shift;
            pending <= 8'hff;
          end else if (round == last_tile_round) begin
            state <= BIND;
            cmd_valid <= 8'hff;
            cmd_pass <= PASS_BIND_LAST;
            cmd_count <= 8'd0;
            pending <= 8'hff;
          end else if (round == length - 4'd1) begin
            state <= PASS;
            final_word <= 1'b1;
            cmd_valid <= 8'h01;
            cmd_pass <= PASS_BIND_LAST;
            cmd_count <= 8'd0;
            pending <= 8'h01;
          end else begin
            state <= PASS;
            cmd_valid <= 8'h01;
            cmd_pass <= PASS_BIND_EVAL;
            cmd_count <= (round == length - 4'd3) ? 8'd2 : 8'd1;
            pending <= 8'h01;
          end
        end

        // Wait for every tile and for the tree to drain, since the BIND_LAST
        // sums pass through the tree and must not be taken as gather beats.
        BIND: begin
          if (pending == 8'd0 && !tree_active) begin
            state <= GATHER;
            cmd_valid <= 8'h01;
            cmd_pass <= PASS_GATHER;
            cmd_count <= 8'd8;
            pending <= 8'h01;
            select_count <= 4'd0;
          end
        end

        GATHER: begin
          if (!select_count[3]) begin
            select_valid <= 1'b1;
            select_index <= select_count[2:0];
            select_count <= select_count + 4'd1;
          end else if ((pending & ~cmd_done) == 8'd0) begin
            state <= PASS;
            cmd_valid <= 8'h01;
            cmd_pass <= PASS_EVAL;
            cmd_count <= 8'd4;
            pending <= 8'h01;
          end
        end
      endcase
    end
  end

  // STATUS
  always_comb begin
    case (state)
      IDLE: phase = 4'd0;
      FOLD: phase = block_b ? 4'd2 : 4'd1;
      BIND: phase = 4'd4;
      GATHER: phase = 4'd4;
      default: phase = final_word ? 4'd5 : 4'd3;
    endcase
  end

`ifndef SYNTHESIS
  // Checks start once the reset has been seen low, because a random start
  // can leave the synchronized reset high before the reset has arrived.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // SEQUENCE ASSERTIONS
  sums_arrive_together : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (state == PASS && |cmd_done) |-> ((pending & ~cmd_done) == 8'd0))
    else $error("tiles of one round pass ended in different cycles");

  done_without_pass : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (cmd_done & ~pending) == 8'd0)
    else $error("cmd_done from a tile without a pass");
`endif

endmodule
