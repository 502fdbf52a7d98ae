// Pass codes, product kinds, field arithmetic and the product schedules of the tile.

package peacock_tile_pkg;

  // PASS CODES
  localparam logic [2:0] PASS_FOLD = 3'd0;
  localparam logic [2:0] PASS_EVAL = 3'd1;
  localparam logic [2:0] PASS_BIND_EVAL = 3'd2;
  localparam logic [2:0] PASS_BIND_LAST = 3'd3;
  localparam logic [2:0] PASS_GATHER = 3'd4;
  localparam logic [2:0] PASS_ABORT = 3'd7;

  // RF WRITE SOURCES
  localparam logic [1:0] WRITE_BOUND = 2'd0;
  localparam logic [1:0] WRITE_FOLD = 2'd1;
  localparam logic [1:0] WRITE_GATHER = 2'd2;

  // RING
  localparam logic [1:0] RING_FREE = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_WRITE = 2'd2;
  localparam logic [1:0] RING_RESPONSE = 2'd3;
  localparam logic [3:0] RING_STATUS_DATA = 4'd0;
  localparam logic [3:0] RING_STATUS_WRITTEN = 4'd1;
  localparam logic [3:0] RING_STATUS_ERROR = 4'd3;
  localparam logic [2:0] TILE_WINDOW = 3'b110;  // address bits 9:7 of 0x300 to 0x37F
  localparam logic [3:0] REGISTER_STATUS = 4'd0;
  localparam logic [3:0] REGISTER_PRODUCTS = 4'd1;

  // PRODUCT KINDS
  // Each kind names the two operands of one multiplier issue. The bind kinds
  // multiply a difference by the challenge, the evaluate kinds multiply the
  // low entries, the high entries or the 2a1 - a0 values of a pair.
  localparam int KINDS = 16;
  localparam int KIND_IDLE = 0;
  localparam int KIND_FOLD_LANE0 = 1;
  localparam int KIND_FOLD_LANE1 = 2;
  localparam int KIND_BIND_A_EVEN = 3;
  localparam int KIND_BIND_B_EVEN = 4;
  localparam int KIND_BIND_A_ODD = 5;
  localparam int KIND_BIND_B_ODD = 6;
  localparam int KIND_LOW_EVEN = 7;
  localparam int KIND_HIGH_EVEN = 8;
  localparam int KIND_TWICE_EVEN = 9;
  localparam int KIND_LOW_ODD = 10;
  localparam int KIND_HIGH_ODD = 11;
  localparam int KIND_TWICE_ODD = 12;
  localparam int KIND_BOUND_LOW = 13;
  localparam int KIND_BOUND_HIGH = 14;
  localparam int KIND_BOUND_TWICE = 15;

  // BOUND SLOTS
  localparam int BOUND_A_EVEN = 0;
  localparam int BOUND_B_EVEN = 1;
  localparam int BOUND_A_ODD = 2;
  localparam int BOUND_B_ODD = 3;
  localparam int BOUND_SLOTS = 4;

  // SCHEDULE
  localparam int MAX_MULTIPLIERS = 4;
  localparam int ACCUMULATORS = 3;
  localparam int MAX_PHASES = 3;
  localparam int SCHEDULE_PRODUCTS = 7;
  localparam int SCHEDULE_DEPTH = 17;  // token positions 0 to 16 carry offsets 1 to 17

  // Pipeline distances from the cycle in which a kind is selected
  localparam int ACCUMULATE_DELAY = 3;
  localparam int BOUND_DELAY = 4;

  typedef struct packed {
    logic valid;
    logic [1:0] multiplier;
    logic [3:0] kind;
    logic [4:0] offset;
  } product_entry_t;

  typedef struct packed {
    logic read;
    logic load_even;
    logic load_odd;
    logic write;
    logic finish;
    logic [BOUND_SLOTS-1:0] bound_load;
    logic [ACCUMULATORS-1:0] accumulate;
    logic [ACCUMULATORS-1:0][MAX_MULTIPLIERS-1:0] source;
    logic [MAX_MULTIPLIERS-1:0][KINDS-1:0] select;
  } action_t;

  // FIELD ARITHMETIC
  // Sum of two values below 2^31 with at most one subtraction of p. The
  // result is canonical whenever the sum is below 2p + 1.
  function automatic logic [30:0] mod_add(input logic [30:0] augend, input logic [30:0] addend);
    logic [31:0] sum;
    logic [31:0] sum_plus_one;
    sum = {1'b0, augend} + {1'b0, addend};
    sum_plus_one = {1'b0, augend} + {1'b0, addend} + 32'd1;
    return sum_plus_one[31] ? sum_plus_one[30:0] : sum[30:0];
  endfunction

  // Difference of two canonical values
  function automatic logic [30:0] mod_sub(input logic [30:0] minuend, input logic [30:0] subtrahend);
    logic [31:0] difference;
    logic [30:0] wrapped;
    difference = {1'b0, minuend} - {1'b0, subtrahend};
    wrapped = minuend + ~subtrahend;
    return difference[31] ? wrapped : difference[30:0];
  endfunction

  // 2 high - low for canonical values; doubling mod p is a rotation
  function automatic logic [30:0] mod_twice_minus(input logic [30:0] high, input logic [30:0] low);
    return mod_sub({high[29:0], high[30]}, low);
  endfunction

  // Canonical residue of a product below 2^62
  function automatic logic [30:0] mersenne_fold(input logic [61:0] product);
    return mod_add(product[61:31], product[30:0]);
  endfunction

  // Entry reduction of a 32-bit value, so 0x7FFFFFFF gives 0 and 0xFFFFFFFF gives 1
  function automatic logic [30:0] reduce_entry(input logic [31:0] value);
    return mod_add(value[30:0], {30'd0, value[31]});
  endfunction

  // KIND PROPERTIES
  function automatic logic is_bind(input int kind);
    return kind >= KIND_BIND_A_EVEN && kind <= KIND_BIND_B_ODD;
  endfunction

  function automatic logic is_evaluate(input int kind);
    return kind >= KIND_LOW_EVEN;
  endfunction

  function automatic int bound_slot(input int kind);
    return kind - KIND_BIND_A_EVEN;
  endfunction

  function automatic int target_accumulator(input int kind);
    return (kind - KIND_LOW_EVEN) % 3;
  endfunction

  // PRODUCT SCHEDULES
  // Offsets count from the launch of a token: the word reads of a token are
  // at offsets 1 and 2, and an entry's offset is the cycle in which its
  // operands are selected.
  function automatic product_entry_t make_entry(input int multiplier, input int kind, input int offset);
    product_entry_t entry;
    entry.valid = 1'b1;
    entry.multiplier = 2'(multiplier);
    entry.kind = 4'(kind);
    entry.offset = 5'(offset);
    return entry;
  endfunction

  // One word a token. With two multipliers the words alternate between the
  // even and odd read slots, two words in three cycles.
  function automatic product_entry_t eval_entry(input int multipliers, input int phase, input int index);
    product_entry_t entry;
    entry = '0;
    if (multipliers == 2 && phase == 0) begin
      case (index)
        0: entry = make_entry(0, KIND_LOW_EVEN, 3);
        1: entry = make_entry(1, KIND_HIGH_EVEN, 3);
        2: entry = make_entry(0, KIND_TWICE_EVEN, 4);
        default: entry = '0;
      endcase
    end else if (multipliers == 2) begin
      case (index)
        0: entry = make_entry(1, KIND_LOW_ODD, 3);
        1: entry = make_entry(0, KIND_HIGH_ODD, 4);
        2: entry = make_entry(1, KIND_TWICE_ODD, 4);
        default: entry = '0;
      endcase
    end else begin
      case (index)
        0: entry = make_entry(0, KIND_LOW_EVEN, 3);
        1: entry = make_entry(1, KIND_HIGH_EVEN, 3);
        2: entry = make_entry(2, KIND_TWICE_EVEN, 3);
        default: entry = '0;
      endcase
    end
    return entry;
  endfunction

  // Evaluate products of one bind-and-evaluate group, on the bound pair
  function automatic product_entry_t bound_entry(input int multipliers, input int phase, input int index);
    product_entry_t entry;
    entry = '0;
    if (multipliers == 2 && phase == 0) begin
      case (index)
        0: entry = make_entry(0, KIND_BOUND_LOW, 8);
        1: entry = make_entry(1, KIND_BOUND_HIGH, 9);
        2: entry = make_entry(0, KIND_BOUND_TWICE, 9);
        default: entry = '0;
      endcase
    end else if (multipliers == 2) begin
      case (index)
        0: entry = make_entry(0, KIND_BOUND_LOW, 9);
        1: entry = make_entry(1, KIND_BOUND_TWICE, 9);
        2: entry = make_entry(1, KIND_BOUND_HIGH, 12);
        default: entry = '0;
      endcase
    end else if (multipliers == 3 && phase == 0) begin
      case (index)
        0: entry = make_entry(1, KIND_BOUND_LOW, 8);
        1: entry = make_entry(2, KIND_BOUND_HIGH, 9);
        2: entry = make_entry(0, KIND_BOUND_TWICE, 9);
        default: entry = '0;
      endcase
    end else if (multipliers == 3 && phase == 1) begin
      case (index)
        0: entry = make_entry(2, KIND_BOUND_LOW, 8);
        1: entry = make_entry(2, KIND_BOUND_TWICE, 9);
        2: entry = make_entry(2, KIND_BOUND_HIGH, 10);
        default: entry = '0;
      endcase
    end else if (multipliers == 3) begin
      case (index)
        0: entry = make_entry(2, KIND_BOUND_LOW, 9);
        1: entry = make_entry(2, KIND_BOUND_TWICE, 10);
        2: entry = make_entry(2, KIND_BOUND_HIGH, 11);
        default: entry = '0;
      endcase
    end else begin
      case (index)
        0: entry = make_entry(2, KIND_BOUND_LOW, 8);
        1: entry = make_entry(2, KIND_BOUND_TWICE, 9);
        2: entry = make_entry(3, KIND_BOUND_HIGH, 9);
        default: entry = '0;
      endcase
    end
    return entry;
  endfunction

  // Multiplier 0 binds RF_A and multiplier 1 binds RF_B in every schedule.
  // The third group of a three-multiplier period binds its odd B pair one
  // cycle late, which frees multiplier 1 for an evaluate product.
  function automatic product_entry_t bind_eval_entry(input int multipliers, input int phase, input int index);
    product_entry_t entry;
    int odd_b_offset;
    odd_b_offset = (multipliers == 3 && phase == 2) ? 5 : 4;
    case (index)
      0: entry = make_entry(0, KIND_BIND_A_EVEN, 3);
      1: entry = make_entry(1, KIND_BIND_B_EVEN, 3);
      2: entry = make_entry(0, KIND_BIND_A_ODD, 4);
      3: entry = make_entry(1, KIND_BIND_B_ODD, odd_b_offset);
      default: entry = bound_entry(multipliers, phase, index - 4);
    endcase
    return entry;
  endfunction

  function automatic product_entry_t bind_last_entry(input int index);
    product_entry_t entry;
    case (index)
      0: entry = make_entry(0, KIND_BIND_A_EVEN, 3);
      1: entry = make_entry(1, KIND_BIND_B_EVEN, 3);
      default: entry = '0;
    endcase
    return entry;
  endfunction

  function automatic product_entry_t product_entry(input int multipliers, input logic [2:0] pass, input int phase, input int index);
    product_entry_t entry;
    case (pass)
      PASS_EVAL: entry = eval_entry(multipliers, phase, index);
      PASS_BIND_EVAL: entry = bind_eval_entry(multipliers, phase, index);
      PASS_BIND_LAST: entry = bind_last_entry(index);
      default: entry = '0;
    endcase
    return entry;
  endfunction

  // Tokens of a pass cycle through this many phases
  function automatic int phase_count(input int multipliers, input logic [2:0] pass);
    int count;
    count = 1;
    if (pass == PASS_EVAL && multipliers == 2) begin
      count = 2;
    end
    if (pass == PASS_BIND_EVAL && multipliers == 2) begin
      count = 2;
    end
    if (pass == PASS_BIND_EVAL && multipliers == 3) begin
      count = 3;
    end
    return count;
  endfunction

  // Cycles from the launch of a token of this phase to the next launch
  function automatic int launch_gap(input int multipliers, input logic [2:0] pass, input int phase);
    int gap;
    gap = 1;
    if (pass == PASS_EVAL && multipliers == 2) begin
      gap = (phase == 0) ? 1 : 2;
    end
    if (pass == PASS_BIND_EVAL && multipliers == 2) begin
      gap = (phase == 0) ? 3 : 4;
    end
    if (pass == PASS_BIND_EVAL && multipliers == 3) begin
      gap = (phase == 2) ? 3 : 2;
    end
    if (pass == PASS_BIND_EVAL && multipliers == 4) begin
      gap = 2;
    end
    return gap;
  endfunction

  // Everything that a token of this pass and phase does at one offset
  function automatic action_t schedule_action(input int multipliers, input logic [2:0] pass, input int phase, input int offset);
    action_t action;
    product_entry_t entry;
    int last_bound;
    int last_accumulate;
    action = '0;
    last_bound = 0;
    last_accumulate = 0;
    for (int index = 0; index < SCHEDULE_PRODUCTS; index++) begin
      entry = product_entry(multipliers, pass, phase, index);
      if (entry.valid && int'(entry.offset) == offset) begin
        action.select[entry.multiplier][entry.kind] = 1'b1;
      end
      if (entry.valid && is_bind(int'(entry.kind))) begin
        if (int'(entry.offset) + BOUND_DELAY == offset) begin
          action.bound_load[bound_slot(int'(entry.kind))] = 1'b1;
        end
        if (int'(entry.offset) + BOUND_DELAY > last_bound) begin
          last_bound = int'(entry.offset) + BOUND_DELAY;
        end
      end
      if (entry.valid && is_evaluate(int'(entry.kind))) begin
        if (int'(entry.offset) + ACCUMULATE_DELAY == offset) begin
          action.accumulate[target_accumulator(int'(entry.kind))] = 1'b1;
          action.source[target_accumulator(int'(entry.kind))][entry.multiplier] = 1'b1;
        end
        if (int'(entry.offset) + ACCUMULATE_DELAY > last_accumulate) begin
          last_accumulate = int'(entry.offset) + ACCUMULATE_DELAY;
        end
      end
    end

    // Word reads, read slots, the bound-pair write and the end of a token
    case (pass)
      PASS_EVAL: begin
        action.read = offset == 1;
        action.load_even = offset == 2 && !(multipliers == 2 && phase == 1);
        action.load_odd = offset == 2 && multipliers == 2 && phase == 1;
        action.finish = offset == last_accumulate + 1;
      end
      PASS_BIND_EVAL: begin
        action.read = offset == 1 || offset == 2;
        action.load_even = offset == 2;
        action.load_odd = offset == 3;
        action.write = offset == last_bound + 2;
        action.finish = offset == last_accumulate + 1;
      end
      PASS_BIND_LAST: begin
        action.read = offset == 1;
        action.load_even = offset == 2;
        action.finish = offset == last_bound + 1;
      end
      default: begin
        action.read = 1'b0;
      end
    endcase
    return action;
  endfunction

  // Kinds that a multiplier can be given by any pass
  function automatic logic [KINDS-1:0] select_mask(input int multipliers, input int multiplier);
    logic [KINDS-1:0] mask;
    product_entry_t entry;
    logic [2:0] passes [3];
    passes[0] = PASS_EVAL;
    passes[1] = PASS_BIND_EVAL;
    passes[2] = PASS_BIND_LAST;
    mask = '0;
    if (multiplier == 0) begin
      mask[KIND_FOLD_LANE0] = 1'b1;
    end
    if (multiplier == 1) begin
      mask[KIND_FOLD_LANE1] = 1'b1;
    end
    for (int pass = 0; pass < 3; pass++) begin
      for (int phase = 0; phase < phase_count(multipliers, passes[pass]); phase++) begin
        for (int index = 0; index < SCHEDULE_PRODUCTS; index++) begin
          entry = product_entry(multipliers, passes[pass], phase, index);
          if (entry.valid && int'(entry.multiplier) == multiplier) begin
            mask[entry.kind] = 1'b1;
          end
        end
      end
    end
    return mask;
  endfunction

  // Multipliers whose products an accumulator can take
  function automatic logic [MAX_MULTIPLIERS-1:0] source_mask(input int multipliers, input int accumulator);
    logic [MAX_MULTIPLIERS-1:0] mask;
    product_entry_t entry;
    logic [2:0] passes [3];
    passes[0] = PASS_EVAL;
    passes[1] = PASS_BIND_EVAL;
    passes[2] = PASS_BIND_LAST;
    mask = '0;
    if (accumulator < 2) begin
      mask[accumulator] = 1'b1;
    end
    for (int pass = 0; pass < 3; pass++) begin
      for (int phase = 0; phase < phase_count(multipliers, passes[pass]); phase++) begin
        for (int index = 0; index < SCHEDULE_PRODUCTS; index++) begin
          entry = product_entry(multipliers, passes[pass], phase, index);
          if (entry.valid && is_evaluate(int'(entry.kind)) && target_accumulator(int'(entry.kind)) == accumulator) begin
            mask[entry.multiplier] = 1'b1;
          end
        end
      end
    end
    return mask;
  endfunction

endpackage
