// Pass sequencing, the static product schedules and RF address generation of the tile.

module peacock_tile_control
  import peacock_tile_pkg::*;
#(
  parameter int MULTIPLIERS = 3
) (
  input  logic                                        clk,
  input  logic                                        rst_n,

  // Commands and operand beats
  input  logic                                        cmd_valid,
  input  logic [2:0]                                  cmd_pass,
  input  logic [7:0]                                  cmd_count,
  input  logic                                        op_valid,
  input  logic                                        op_first,
  input  logic                                        op_last,
  output logic                                        cmd_done,
  output logic                                        sum_valid,

  // Staging
  output logic [MULTIPLIERS-1:0][KINDS-1:0]           select,
  output logic                                        load_even,
  output logic                                        load_odd,
  output logic [BOUND_SLOTS-1:0]                      bound_load,

  // Accumulators and reduction
  output logic [ACCUMULATORS-1:0]                     accumulate,
  output logic [ACCUMULATORS-1:0]                     clear,
  output logic [ACCUMULATORS-1:0][MULTIPLIERS-1:0]    source,
  output logic                                        capture,
  output logic                                        publish,
  output logic                                        reduce_bound,  // final binding: reduce the bound pair

  // Register file ports, values for the port registers
  output logic                                        read,
  output logic [6:0]                                  read_address,
  output logic                                        write_a,
  output logic                                        write_b,
  output logic [6:0]                                  write_address,
  output logic [1:0]                                  write_mask,
  output logic [1:0]                                  write_source,

  // Ring node
  output logic                                        busy,
  output logic [2:0]                                  pass_code,
  output logic [2:0]                                  issue_count
);

  localparam int EVAL_PHASES = phase_count(MULTIPLIERS, PASS_EVAL);
  localparam int BIND_EVAL_PHASES = phase_count(MULTIPLIERS, PASS_BIND_EVAL);
  localparam bit PHASED = EVAL_PHASES > 1 || BIND_EVAL_PHASES > 1;

  // INPUT REGISTERS
  logic       cmd_valid_q;
  logic [2:0] cmd_pass_q;
  logic [7:0] cmd_count_q;
  logic       op_valid_q;
  logic       op_first_q;
  logic       op_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      cmd_pass_q <= '0;
      cmd_count_q <= '0;
      op_valid_q <= 1'b0;
      op_first_q <= 1'b0;
      op_last_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      cmd_pass_q <= cmd_pass;
      cmd_count_q <= cmd_count;
      op_valid_q <= op_valid;
      op_first_q <= op_first;
      op_last_q <= op_last;
    end
  end

  // COMMAND DECODE
  logic       abort;
  logic       start;
  logic       start_tokens;
  logic       pass_end;
  logic [2:0] pass_q;
  logic [7:0] count_q;
  logic       publish_q;
  logic       done_pending;

  assign abort = cmd_valid_q && cmd_pass_q == PASS_ABORT;
  assign start = cmd_valid_q && cmd_pass_q <= PASS_GATHER;
  assign start_tokens = start && (cmd_pass_q == PASS_EVAL || cmd_pass_q == PASS_BIND_EVAL || cmd_pass_q == PASS_BIND_LAST);

  assign pass_end = publish_q || done_pending;

  // PASS STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pass_q <= PASS_FOLD;
      count_q <= '0;
    end else if (abort) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      pass_q <= cmd_pass_q;
      count_q <= cmd_count_q;
    end else if (pass_end) begin
      busy <= 1'b0;
    end
  end

  assign pass_code = pass_q;

  // TOKEN LAUNCH
  // A token starts one word (EVAL), one group (BIND_EVAL) or the final
  // binding. Tokens of consecutive groups go out at the gaps of the schedule.
  logic [2:0] active_pass;
  logic [7:0] group_total;
  logic       launch;
  logic       launch_last;
  logic [7:0] group;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic [2:0] gap;
  logic       launching;
  logic [7:0] launch_group;
  logic [1:0] launch_phase;
  logic [2:0] launch_wait;

  assign active_pass = start ? cmd_pass_q : pass_q;
  assign group_total = active_pass == PASS_BIND_LAST ? 8'd1 : (start ? cmd_count_q : count_q);
  assign launch = start_tokens || (launching && launch_wait == 3'd0);
  assign group = start ? 8'd0 : launch_group;
  assign phase = start ? 2'd0 : launch_phase;
  assign launch_last = group == group_total - 8'd1;

  always_comb begin
    gap = 3'd1;
    phase_next = 2'd0;
    case (active_pass)
      PASS_EVAL: begin
        gap = 3'(launch_gap(MULTIPLIERS, PASS_EVAL, int'(phase)));
        phase_next = int'(phase) + 1 < EVAL_PHASES ? phase + 2'd1 : 2'd0;
      end
      PASS_BIND_EVAL: begin
        gap = 3'(launch_gap(MULTIPLIERS, PASS_BIND_EVAL, int'(phase)));
        phase_next = int'(phase) + 1 < BIND_EVAL_PHASES ? phase + 2'd1 : 2'd0;
      end
      default: begin
        gap = 3'd1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      launching <= 1'b0;
      launch_group <= '0;
      launch_phase <= '0;
      launch_wait <= '0;
    end else if (launch) begin
      launching <= !launch_last;
      launch_group <= group + 8'd1;
      launch_phase <= phase_next;
      launch_wait <= gap - 3'd1;
    end else if (launching) begin
      launch_wait <= launch_wait - 3'd1;
    end
  end

  // TOKEN PIPELINE
  logic [SCHEDULE_DEPTH-1:0]      token_valid;
  logic [SCHEDULE_DEPTH-1:0]      token_first;
  logic [SCHEDULE_DEPTH-1:0]      token_last;
  logic [SCHEDULE_DEPTH-1:0][1:0] token_phase;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || publish_q) begin
      token_valid <= '0;
      token_first <= '0;
      token_last <= '0;
    end else begin
      token_valid <= {token_valid[SCHEDULE_DEPTH-2:0], launch};
      token_first <= {token_first[SCHEDULE_DEPTH-2:0], launch && group == 8'd0};
      token_last <= {token_last[SCHEDULE_DEPTH-2:0], launch && launch_last};
    end
  end

  if (PHASED) begin : g_phase
    always_ff @(posedge clk) begin
      if (!rst_n || abort || publish_q) begin
        token_phase <= '0;
      end else begin
        token_phase <= {token_phase[SCHEDULE_DEPTH-2:0], phase};
      end
    end
  end else begin : g_no_phase
    assign token_phase = '0;
  end

  // SCHEDULE TABLE
  // The action of a token at position d is that of offset d + 1, since it
  // is registered before use.
  action_t [SCHEDULE_DEPTH-1:0][MAX_PHASES-1:0] contribution;

  for (genvar position = 0; position < SCHEDULE_DEPTH; position++) begin : g_position
    for (genvar table_phase = 0; table_phase < MAX_PHASES; table_phase++) begin : g_phase_entry
      localparam action_t EVAL_ACTION = table_phase < EVAL_PHASES ? schedule_action(MULTIPLIERS, PASS_EVAL, table_phase, position + 1) : '0;
      localparam action_t BIND_EVAL_ACTION = table_phase < BIND_EVAL_PHASES ? schedule_action(MULTIPLIERS, PASS_BIND_EVAL, table_phase, position + 1) : '0;
      localparam action_t BIND_LAST_ACTION = table_phase == 0 ? schedule_action(MULTIPLIERS, PASS_BIND_LAST, table_phase, position + 1) : '0;
      logic hit;

      assign hit = token_valid[position] && token_phase[position] == 2'(table_phase);

      always_comb begin
        contribution[position][table_phase] = '0;
        if (hit) begin
          case (pass_q)
            PASS_EVAL: contribution[position][table_phase] = EVAL_ACTION;
            PASS_BIND_EVAL: contribution[position][table_phase] = BIND_EVAL_ACTION;
            PASS_BIND_LAST: contribution[position][table_phase] = BIND_LAST_ACTION;
            default: contribution[position][table_phase] = '0;
          endcase
        end
      end
    end
  end

  action_t                 action_next;
  logic [ACCUMULATORS-1:0] clear_next;
  logic                    capture_next;
  logic                    schedule_conflict;

  always_comb begin
    action_next = '0;
    clear_next = '0;
    capture_next = 1'b0;
    schedule_conflict = 1'b0;
    for (int position = 0; position < SCHEDULE_DEPTH; position++) begin
      for (int table_phase = 0; table_phase < MAX_PHASES; table_phase++) begin
        schedule_conflict = schedule_conflict | (action_next.read & contribution[position][table_phase].read);
        schedule_conflict = schedule_conflict | (action_next.write & contribution[position][table_phase].write);
        schedule_conflict = schedule_conflict | (action_next.load_even & contribution[position][table_phase].load_even);
        schedule_conflict = schedule_conflict | (action_next.load_odd & contribution[position][table_phase].load_odd);
        schedule_conflict = schedule_conflict | (|(action_next.bound_load & contribution[position][table_phase].bound_load));
        schedule_conflict = schedule_conflict | (|(action_next.accumulate & contribution[position][table_phase].accumulate));
        for (int multiplier = 0; multiplier < MAX_MULTIPLIERS; multiplier++) begin
          schedule_conflict = schedule_conflict | ((|action_next.select[multiplier]) & (|contribution[position][table_phase].select[multiplier]));
        end
        action_next = action_next | contribution[position][table_phase];
        clear_next = clear_next | (contribution[position][table_phase].accumulate & {ACCUMULATORS{token_first[position]}});
        capture_next = capture_next | (contribution[position][table_phase].finish & token_last[position]);
      end
    end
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

  // Two tokens never claim one multiplier, accumulator, slot or port
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !schedule_conflict);

  // The engine sends a command only between passes, ABORT aside, and never a
  // count of zero, so the tile has no logic for either case.
  command_between_passes : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(start && busy))
    else $error("command while a pass runs");

  count_not_zero : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(start && cmd_pass_q <= PASS_BIND_EVAL && cmd_count_q == 8'd0))
    else $error("pass with a count of zero");
`endif

  // ACTION REGISTERS
  logic                                     load_even_q;
  logic                                     load_odd_q;
  logic [BOUND_SLOTS-1:0]                   bound_load_q;
  logic [ACCUMULATORS-1:0]                  accumulate_q;
  logic [ACCUMULATORS-1:0]                  clear_q;
  logic                                     capture_q;
  logic [MULTIPLIERS-1:0][KINDS-1:0]        select_q;
  logic [ACCUMULATORS-1:0][MULTIPLIERS-1:0] source_q;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      load_even_q <= 1'b0;
      load_odd_q <= 1'b0;
      bound_load_q <= '0;
      accumulate_q <= '0;
      clear_q <= '0;
      capture_q <= 1'b0;
      publish_q <= 1'b0;
    end else begin
      load_even_q <= action_next.load_even;
      load_odd_q <= action_next.load_odd;
      bound_load_q <= action_next.bound_load;
      accumulate_q <= action_next.accumulate;
      clear_q <= clear_next;
      capture_q <= capture_next;
      publish_q <= capture_q;
    end
  end

  // Select and source bits exist only where a schedule can set them
  for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_select
    localparam logic [KINDS-1:0] SELECT_MASK = select_mask(MULTIPLIERS, multiplier);
    for (genvar kind = 0; kind < KINDS; kind++) begin : g_kind
      if (SELECT_MASK[kind] && kind != KIND_FOLD_LANE0 && kind != KIND_FOLD_LANE1) begin : g_bit
        logic select_bit;
        always_ff @(posedge clk) begin
          if (!rst_n || abort) begin
            select_bit <= 1'b0;
          end else begin
            select_bit <= action_next.select[multiplier][kind];
          end
        end
        assign select_q[multiplier][kind] = select_bit;
      end else begin : g_no_bit
        assign select_q[multiplier][kind] = 1'b0;
      end
    end
  end

  for (genvar accumulator = 0; accumulator < ACCUMULATORS; accumulator++) begin : g_source
    localparam logic [MAX_MULTIPLIERS-1:0] SOURCE_MASK = source_mask(MULTIPLIERS, accumulator);
    for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_multiplier
      if (SOURCE_MASK[multiplier]) begin : g_bit
        logic source_bit;
        always_ff @(posedge clk) begin
          if (!rst_n || abort) begin
            source_bit <= 1'b0;
          end else begin
            source_bit <= action_next.source[accumulator][multiplier];
          end
        end
        assign source_q[accumulator][multiplier] = source_bit;
      end else begin : g_no_bit
        assign source_q[accumulator][multiplier] = 1'b0;
      end
    end
  end

  // FOLD PIPELINE
  // Lane products leave the multipliers three cycles after the beat is
  // registered; the row ends one cycle after its last accumulation.
  logic       fold_active;
  logic       fold_issue;
  logic [2:0] fold_valid_d;
  logic [2:0] fold_first_d;
  logic [3:0] fold_last_d;
  logic       fold_write_q;

  assign fold_active = busy && pass_q == PASS_FOLD;
  assign fold_issue = fold_active && op_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      fold_valid_d <= '0;
      fold_first_d <= '0;
      fold_last_d <= '0;
      fold_write_q <= 1'b0;
    end else begin
      fold_valid_d <= {fold_valid_d[1:0], fold_issue};
      fold_first_d <= {fold_first_d[1:0], fold_issue && op_first_q};
      fold_last_d <= {fold_last_d[2:0], fold_issue && op_last_q};
      fold_write_q <= fold_last_d[3];
    end
  end

  // STAGING AND ACCUMULATOR CONTROLS
  always_comb begin
    select = select_q;
    select[0][KIND_FOLD_LANE0] = fold_issue;
    select[1][KIND_FOLD_LANE1] = fold_issue;
    source = source_q;
    source[0][0] = source_q[0][0] | fold_valid_d[2];
    source[1][1] = source_q[1][1] | fold_valid_d[2];
    accumulate = accumulate_q;
    accumulate[0] = accumulate_q[0] | fold_valid_d[2];
    accumulate[1] = accumulate_q[1] | fold_valid_d[2];
    clear = clear_q;
    clear[0] = clear_q[0] | fold_first_d[2];
    clear[1] = clear_q[1] | fold_first_d[2];
  end

  assign load_even = load_even_q;
  assign load_odd = load_odd_q;
  assign bound_load = bound_load_q;
  assign capture = capture_q || fold_last_d[3];
  assign publish = publish_q && !abort;
  assign reduce_bound = pass_q == PASS_BIND_LAST;

  always_comb begin
    issue_count = '0;
    for (int multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin
      issue_count = issue_count + {2'd0, |select[multiplier]};
    end
  end

  // REGISTER FILE ADDRESSES
  logic       gather_write;
  logic       fold_write;
  logic       any_write;
  logic       fold_file;  // 0 while block A folds into RF_A, 1 for block B
  logic [6:0] read_counter;
  logic [7:0] write_count;
  logic       last_write;

  assign gather_write = busy && pass_q == PASS_GATHER && op_valid_q;
  assign fold_write = fold_write_q && fold_active;
  assign any_write = action_next.write || gather_write || fold_write;

  assign read = action_next.read && !abort;
  assign read_address = read_counter;
  assign write_a = any_write && !(fold_write && fold_file) && !abort;
  assign write_b = any_write && !(fold_write && !fold_file) && !abort;

  always_comb begin
    write_address = write_count[6:0];
    write_mask = 2'b11;
    write_source = WRITE_BOUND;
    last_write = 1'b0;
    if (pass_q == PASS_GATHER) begin
      write_address = {5'd0, write_count[2:1]};
      write_mask = write_count[0] ? 2'b10 : 2'b01;
      write_source = WRITE_GATHER;
      last_write = gather_write && write_count == 8'd7;
    end else if (pass_q == PASS_FOLD) begin
      write_source = WRITE_FOLD;
      last_write = fold_write && fold_file && write_count == count_q - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_counter <= '0;
      write_count <= '0;
      fold_file <= 1'b0;
    end else begin
      if (read) begin
        read_counter <= read_counter + 7'd1;
      end
      if (fold_write && !fold_file && write_count == count_q - 8'd1) begin
        write_count <= '0;
        fold_file <= 1'b1;
      end else if (any_write) begin
        write_count <= write_count + 8'd1;
      end
    end
  end

  // PASS END
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      cmd_done <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      done_pending <= last_write && !abort;
      cmd_done <= !abort && (publish_q || done_pending);
      sum_valid <= !abort && publish_q;
    end
  end

endmodule
