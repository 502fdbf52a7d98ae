// Operand stream landing, bank control, lane staging and row readout.
module peacock_feeder (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // JOB CONTROL
  input  logic                start,
  input  logic [3:0]          length,
  input  logic                abort,
  input  logic                drain,
  output logic                stream_error,
  output logic                block_b,

  // STREAM PORT
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,
  input  logic [511:0]        s_axis_tdata,
  input  logic                s_axis_tlast,

  // LANDING MACROS
  output logic [7:0]          land_ce,
  output logic [7:0]          land_we,
  output logic [7:0][7:0]     land_addr,
  output logic [3:0][127:0]   land_wdata,     // macro s and s + 4
  input  logic [7:0][127:0]   land_rdata,

  // WEIGHT READ, ISSUED IN THE NEXT CYCLE
  output logic                weight_read,
  output logic [7:0]          weight_index,
  output logic                weight_block,

  // GATHER INTO TILE 0
  input  logic                gather_valid,
  input  logic [30:0]         gather_a,
  input  logic [30:0]         gather_b,

  // TILE LANES
  output logic [7:0]          op_valid,
  output logic [7:0]          op_first,
  output logic [7:0]          op_last,
  output logic [7:0][30:0]    op_lane0,
  output logic [7:0][30:0]    op_lane1
);

  // STREAM INPUT REGISTERS
  logic         tready_q;
  logic         fold_ready_q;   // tready_q raised for a fold beat
  logic         fold_ready_d;
  logic         tvalid_q;
  logic [511:0] tdata_q;
  logic         tlast_q;
  logic         input_clk;

  logic         stream_active;
  logic [16:0]  beats_left;
  logic [14:0]  block_beat;
  logic [14:0]  block_last_index;
  logic [7:0]   group_beat;
  logic         landing_bank;

  logic         beat;
  logic         block_last;
  logic         beat_ok;
  logic         group_end;
  logic         fold_ready_next;
  logic         left_above_zero;
  logic         left_above_one;
  logic         left_above_two;
  logic         room_for_one;
  logic         room_for_two;

  assign s_axis_tready = tready_q;

  peacock_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (tready_q),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    tdata_q <= s_axis_tdata;
    tlast_q <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid_q <= 1'b0;
      fold_ready_d <= 1'b0;
    end else begin
      tvalid_q <= s_axis_tvalid;
      fold_ready_d <= fold_ready_q;
    end
  end

  // BEAT CHECK
  assign beat = tvalid_q & fold_ready_d & stream_active;
  assign block_last = (block_beat == block_last_index);
  assign stream_error = beat & (tlast_q != block_last);
  assign beat_ok = beat & ~stream_error;
  assign group_end = beat_ok & (&group_beat);

  // READY FOR THE NEXT CYCLE
  // The beat now at the pin is not seen until the next cycle, so it is
  // counted whenever tready_q is high. This keeps tready low after the last
  // beat of block B and never drops it while more than one beat is due.
  // No bank term is needed, because a group takes at least 256 cycles to
  // land and the readout of the group before it takes exactly 256, so the
  // next bank is always free in time. The assertions below check this.
  assign left_above_zero = (beats_left != 17'd0);
  assign left_above_one = (beats_left > 17'd1);
  assign left_above_two = (beats_left > 17'd2);
  assign room_for_one = beat ? left_above_one : left_above_zero;
  assign room_for_two = beat ? left_above_two : left_above_one;
  assign fold_ready_next = stream_active & ~stream_error & ~abort & (fold_ready_q ? room_for_two : room_for_one);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      fold_ready_q <= 1'b0;
    end else begin
      tready_q <= fold_ready_next | drain | stream_error;
      fold_ready_q <= fold_ready_next;
    end
  end

  // BLOCK AND GROUP COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      beats_left <= 17'd0;
      block_beat <= 15'd0;
      block_last_index <= 15'd0;
      block_b <= 1'b0;
      group_beat <= 8'd0;
      landing_bank <= 1'b0;
    end else if (start) begin
      stream_active <= 1'b1;
      beats_left <= 17'd1 << ({1'b0, length} + 5'd5);
      block_beat <= 15'd0;
      block_last_index <= 15'((17'd1 << ({1'b0, length} + 5'd4)) - 17'd1);
      block_b <= 1'b0;
      group_beat <= 8'd0;
      landing_bank <= 1'b0;
    end else if (abort | stream_error) begin
      stream_active <= 1'b0;
      beats_left <= 17'd0;
    end else if (beat_ok) begin
      beats_left <= beats_left - 17'd1;
      block_beat <= block_last ? 15'd0 : block_beat + 15'd1;
      group_beat <= group_beat + 8'd1;
      if (group_end) begin
        landing_bank <= ~landing_bank;
      end
      if (block_last) begin
        block_b <= 1'b1;
        stream_active <= ~block_b;
      end
    end
  end

  // ENTRY REDUCTION AND ROTATION
  // Word w of lane L goes to macro (w + L) mod 4, so the four words of a
  // beat are rotated by L before they are written.
  logic [15:0][30:0] element;
  logic [3:0][127:0] beat_word;
  logic [3:0][127:0] rotated_word;
  logic [1:0]        rotation;
  logic              write_clk;

  for (genvar e = 0; e < 16; e++) begin : gen_reduce
    peacock_entry_reduce u_reduce (
      .value   (tdata_q[32 * e +: 32]),
      .residue (element[e])
    );
    assign beat_word[e / 4][32 * (e % 4) +: 32] = {1'b0, element[e]};
  end

  assign rotation = group_beat[5:4];

  for (genvar s = 0; s < 4; s++) begin : gen_rotate
    assign rotated_word[s] = beat_word[2'(s) - rotation];
  end

  peacock_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_ok),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    land_wdata <= rotated_word;
  end

  // READOUT CONTROL
  // Readout of a group starts in the cycle after its last write and runs
  // 256 reads without a gap. Read count c serves lane group c[1:0] with
  // word c[7:2].
  logic       read_running;
  logic [7:0] read_count;
  logic       read_bank;
  logic       read_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_running <= 1'b0;
      read_count <= 8'd0;
      read_bank <= 1'b0;
      read_block <= 1'b0;
    end else if (abort) begin
      read_running <= 1'b0;
    end else if (group_end) begin
      read_running <= 1'b1;
      read_count <= 8'd0;
      read_bank <= landing_bank;
      read_block <= block_b;
    end else if (read_running) begin
      read_count <= read_count + 8'd1;
      read_running <= ~(&read_count);
    end
  end

  assign weight_read = read_running;
  assign weight_index = read_count;
  assign weight_block = read_block;

  // MACRO CONTROL
  logic [1:0]      write_bank_next;
  logic [1:0]      read_bank_next;
  logic [3:0][7:0] read_address;

  assign write_bank_next[0] = beat_ok & ~landing_bank;
  assign write_bank_next[1] = beat_ok & landing_bank;
  assign read_bank_next[0] = read_running & ~read_bank;
  assign read_bank_next[1] = read_running & read_bank;

  for (genvar i = 0; i < 4; i++) begin : gen_read_address
    assign read_address[i] = {read_count[1:0], 2'(i) - read_count[3:2], read_count[7:4]};
  end

  for (genvar s = 0; s < 8; s++) begin : gen_macro_control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        land_ce[s] <= 1'b0;
        land_we[s] <= 1'b0;
        land_addr[s] <= 8'd0;
      end else begin
        land_ce[s] <= write_bank_next[s / 4] | read_bank_next[s / 4];
        land_we[s] <= write_bank_next[s / 4];
        land_addr[s] <= write_bank_next[s / 4] ? group_beat : read_address[s % 4];
      end
    end
  end

  // READ PIPELINE
  logic       read_valid_x;
  logic       read_bank_x;
  logic [1:0] read_group_x;
  logic [1:0] read_rotation_x;
  logic       read_first_x;
  logic       read_last_x;
  logic       read_valid_d;
  logic       read_bank_d;
  logic [1:0] read_group_d;
  logic [1:0] read_rotation_d;
  logic       read_first_d;
  logic       read_last_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_x <= 1'b0;
      read_valid_d <= 1'b0;
    end else begin
      read_valid_x <= read_running & ~abort;
      read_valid_d <= read_valid_x & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_x <= read_bank;
    read_group_x <= read_count[1:0];
    read_rotation_x <= read_count[3:2];
    read_first_x <= (read_count[7:2] == 6'd0);
    read_last_x <= (&read_count[7:2]);
    read_bank_d <= read_bank_x;
    read_group_d <= read_group_x;
    read_rotation_d <= read_rotation_x;
    read_first_d <= read_first_x;
    read_last_d <= read_last_x;
  end

  // Lane j of the group being served reads macro (w + j) mod 4.
  logic [3:0][127:0] lane_word;

  for (genvar j = 0; j < 4; j++) begin : gen_lane_word
    logic [1:0] source;
    assign source = 2'(j) + read_rotation_d;
    assign lane_word[j] = read_bank_d ? land_rdata[4 + source] : land_rdata[source];
  end

  // LANE GROUP CONTROL
  logic [3:0]      group_load;
  logic [3:0]      group_valid;
  logic [3:0][1:0] group_phase;
  logic [3:0]      group_first;
  logic [3:0]      group_last;
  logic [3:0]      group_last_word;
  logic [3:0]      group_enable;
  logic            gather_op;

  for (genvar g = 0; g < 4; g++) begin : gen_group_control
    assign group_load[g] = read_valid_d & (read_group_d == 2'(g));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_valid[g] <= 1'b0;
        group_phase[g] <= 2'd0;
        group_first[g] <= 1'b0;
        group_last[g] <= 1'b0;
        group_last_word[g] <= 1'b0;
      end else if (abort) begin
        group_valid[g] <= 1'b0;
        group_first[g] <= 1'b0;
        group_last[g] <= 1'b0;
      end else if (group_load[g]) begin
        group_valid[g] <= 1'b1;
        group_phase[g] <= 2'd0;
        group_first[g] <= read_first_d;
        group_last[g] <= 1'b0;
        group_last_word[g] <= read_last_d;
      end else if (group_valid[g]) begin
        group_valid[g] <= (group_phase[g] != 2'd3);
        group_phase[g] <= group_phase[g] + 2'd1;
        group_first[g] <= 1'b0;
        group_last[g] <= group_last_word[g] & (group_phase[g] == 2'd2);
      end
    end

    assign group_enable[g] = group_load[g] | (group_valid[g] & (group_phase[g] != 2'd3));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_op <= 1'b0;
    end else begin
      gather_op <= gather_valid & ~abort;
    end
  end

  // LANE STAGING
  // Each lane holds one word and shifts it down by one element a cycle, so
  // bits 30:0 always carry the element on the lane.
  logic [3:0]            stage_clk;
  logic [3:0][3:0][127:0] stage;

  for (genvar g = 0; g < 4; g++) begin : gen_stage
    peacock_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (g == 0 ? group_enable[g] | gather_valid : group_enable[g]),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[g])
    );

    for (genvar j = 0; j < 4; j++) begin : gen_lane
      logic [127:0] word;

      if (g == 0 && j < 2) begin : gen_gather_lane
        always_ff @(posedge stage_clk[g]) begin
          if (gather_valid) begin
            word[30:0] <= (j == 0) ? gather_a : gather_b;
          end else if (group_load[g]) begin
            word <= lane_word[j];
          end else begin
            word <= {word[127:96], word[127:32]};
          end
        end
      end else begin : gen_fold_lane
        always_ff @(posedge stage_clk[g]) begin
          if (group_load[g]) begin
            word <= lane_word[j];
          end else begin
            word <= {word[127:96], word[127:32]};
          end
        end
      end

      assign stage[g][j] = word;
    end
  end

  // TILE OUTPUTS
  for (genvar t = 0; t < 8; t++) begin : gen_tile_lanes
    assign op_valid[t] = (t == 0) ? group_valid[0] | gather_op : group_valid[t / 2];
    assign op_first[t] = group_first[t / 2];
    assign op_last[t] = group_last[t / 2];
    assign op_lane0[t] = stage[t / 2][2 * (t % 2)][30:0];
    assign op_lane1[t] = stage[t / 2][2 * (t % 2) + 1][30:0];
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

  // LANDING AND STAGING ASSERTIONS
  for (genvar b = 0; b < 2; b++) begin : gen_bank_check
    bank_read_and_write : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      !(write_bank_next[b] && read_bank_next[b]))
      else $error("landing bank %0d read and written in one cycle", b);
  end

  for (genvar s = 0; s < 8; s++) begin : gen_macro_check
    macro_written_while_needed : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      !(land_ce[s] && land_we[s] && read_valid_x && read_bank_x == 1'(s / 4)))
      else $error("landing macro %0d written while its readout runs", s);
  end

  for (genvar g = 0; g < 4; g++) begin : gen_stage_check
    word_used_in_full : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      group_load[g] |-> (!group_valid[g] || group_phase[g] == 2'd3))
      else $error("lane group %0d word overwritten before all four elements were used", g);
  end
`endif

endmodule
