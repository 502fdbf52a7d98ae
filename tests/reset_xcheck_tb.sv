`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int CLK_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 12;
  localparam int LENGTH = 4;
  localparam int BLOCK_BEATS = 1 << (LENGTH + 4);
  localparam int CHECK_CYCLES = 2000;

  // Reset to known outputs: synchronizer (4), output register (1), margin (3)
  localparam int CLK_SETTLE = 8;
  localparam int RING_SETTLE = 6;

  // x5 clock gates: one for each landing and table macro, two for each register file
  localparam int SRAM_GATES = 8 + 2 + 2 * 16;
  localparam int SHIFT_CYCLES = 64;

  // PORTS
  logic          clk;
  logic          rst_n;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          s_axis_tvalid;
  logic          s_axis_tready;
  logic [511:0]  s_axis_tdata;
  logic          s_axis_tlast;
  logic          chal_valid;
  logic          chal_ready;
  logic [31:0]   chal_data;
  logic          round_valid;
  logic          round_ready;
  logic [95:0]   round_data;
  logic [15:0]   ring_in_data;
  logic          ring_in_frame;
  logic [15:0]   ring_out_data;
  logic          ring_out_frame;
  logic          scan_en;
  logic [96:0]   scan_in;
  logic [96:0]   scan_out;

  peacock_engine dut (.*);

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // CHECKERS
  int  failures;
  bit  clk_checking;
  bit  ring_checking;
  bit  ports_closed;
  bit  shift_checking;
  int  sram_gates;
  int  ring_words_left;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $error("%0t: %s", $time, message);
    end
  endtask

  always @(posedge clk) begin
    if (clk_checking) begin
      if ($isunknown(s_axis_tready)) fail($sformatf("s_axis_tready is %b", s_axis_tready));
      if ($isunknown(chal_ready)) fail($sformatf("chal_ready is %b", chal_ready));
      if ($isunknown(round_valid)) fail($sformatf("round_valid is %b", round_valid));
      if (round_valid === 1'b1 && $isunknown(round_data)) fail("round_data unknown while round_valid is high");
      if ($isunknown(round_data[95])) fail($sformatf("the final-word flag is %b", round_data[95]));
    end
    if (ports_closed) begin
      if (round_data[95] !== 1'b0) fail($sformatf("the final-word flag is %b with no job started", round_data[95]));
      if (round_valid !== 1'b0) fail($sformatf("round_valid is %b with no job started", round_valid));
      if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready is %b with no job started", s_axis_tready));
      if (chal_ready !== 1'b0) fail($sformatf("chal_ready is %b with no job started", chal_ready));
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checking) begin
      if ($isunknown(ring_out_frame)) begin
        fail($sformatf("ring_out_frame is %b", ring_out_frame));
      end
      if ((ring_out_frame === 1'b1 || ring_words_left > 0) && $isunknown(ring_out_data)) begin
        fail($sformatf("ring_out_data is %h inside a frame", ring_out_data));
      end
      ring_words_left <= (ring_out_frame === 1'b1) ? 2 : (ring_words_left > 0 ? ring_words_left - 1 : 0);
    end
  end

  // RING HOST
  // Up to four writes are kept in flight, and a retried write is sent again.
  typedef struct {
    logic [3:0]  status;
    logic [9:0]  address;
  } response_t;

  response_t responses[$];
  response_t response_pending;

  always @(posedge ring_clk) begin
    if (ring_checking && ring_out_frame === 1'b1 && ring_out_data[11:10] == 2'd3) begin
      response_pending.status = ring_out_data[15:12];
      response_pending.address = ring_out_data[9:0];
      responses.push_back(response_pending);
    end
  end

  function automatic logic [31:0] table_value(input logic [9:0] address);
    return {address, 3'b101} * 32'd2654435761;
  endfunction

  task automatic ring_send(input logic [1:0] kind, input logic [9:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_frame = 1'b1;
    ring_in_data = {4'd0, kind, address};
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = data[31:16];
    @(negedge ring_clk);
    ring_in_data = data[15:0];
    @(negedge ring_clk);
    ring_in_data = 16'd0;
  endtask

  task automatic ring_writes(input logic [9:0] addresses[$], input logic [31:0] data[$]);
    logic [9:0]  to_send[$];
    logic [31:0] value_of[logic [9:0]];
    int          outstanding;
    int          done;
    int          slots;
    response_t   response;

    foreach (addresses[i]) begin
      to_send.push_back(addresses[i]);
      value_of[addresses[i]] = data[i];
    end
    outstanding = 0;
    done = 0;
    slots = 0;
    while (done < addresses.size()) begin
      if (to_send.size() > 0 && outstanding < 4) begin
        ring_send(2'd2, to_send[0], value_of[to_send[0]]);
        void'(to_send.pop_front());
        outstanding++;
      end else begin
        ring_send(2'd0, 10'd0, 32'd0);
      end
      while (responses.size() > 0) begin
        response = responses.pop_front();
        outstanding--;
        case (response.status)
          4'd1: done++;
          4'd2: to_send.push_back(response.address);
          default: fail($sformatf("write of %h answered with status %0d", response.address, response.status));
        endcase
      end
      slots++;
      if (slots > 40 * addresses.size() + 200) begin
        $fatal(1, "reset_xcheck: FAIL, ring writes stalled with %0d of %0d done", done, addresses.size());
      end
    end
  endtask

  // OPERAND STREAM
  int beat_index;
  bit streaming;

  always_comb begin
    s_axis_tvalid = streaming && beat_index < 2 * BLOCK_BEATS;
    s_axis_tlast = s_axis_tvalid && (beat_index % BLOCK_BEATS) == BLOCK_BEATS - 1;
    for (int element = 0; element < 16; element++) begin
      s_axis_tdata[32 * element +: 32] = beat_index * 16 + element;
    end
  end

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      beat_index <= beat_index + 1;
    end
  end

  // SEQUENCE
  logic [9:0]  table_addresses[$];
  logic [31:0] table_data[$];
  int          wait_cycles;
  int          fall_edge;

  initial begin
    failures = 0;
    clk_checking = 0;
    ring_checking = 0;
    ports_closed = 0;
    ring_words_left = 0;
    streaming = 0;
    beat_index = 0;
    chal_valid = 1'b0;
    chal_data = 32'd0;
    round_ready = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data = 16'd0;
    scan_en = 1'b0;
    scan_in = '0;
    shift_checking = 0;

    // POWER-UP RESET
    // The design's assertions are held off until the synchronized resets are
    // known, because an unknown disable condition does not disable them.
    $assertoff(0, dut);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // A start with known outputs means the registers were initialized, and
    // then the X checks test nothing. A random start (+random_start) is run
    // for the gated registers, because an unknown clock gate passes edges.
    #0.1;
    if (!$test$plusargs("random_start") && (!$isunknown(round_valid) || !$isunknown(s_axis_tready))) begin
      fail("outputs known before the reset, so the run did not start from X");
    end

    fork
      begin
        repeat (CLK_SETTLE) @(posedge clk);
        clk_checking = 1;
        ports_closed = 1;
        repeat (CLK_RESET_CYCLES - CLK_SETTLE) @(posedge clk);
        #0.2 rst_n = 1'b1;
      end
      begin
        repeat (RING_SETTLE) @(posedge ring_clk);
        ring_checking = 1;
        repeat (RING_RESET_CYCLES - RING_SETTLE) @(posedge ring_clk);
        #0.2 ring_rst_n = 1'b1;
      end
      begin
        wait (clk_checking && ring_checking);
        $asserton(0, dut);
      end
    join
    repeat (CHECK_CYCLES) @(posedge clk);

    // round_data sits behind a clock gate, so a reset that misses the gate
    // leaves it unknown here.
    if (round_data !== 96'd0) fail($sformatf("round_data is %h after the power-up reset", round_data));
    $display("reset_xcheck: power-up phase done at %0t, %0d failures", $time, failures);

    // JOB UP TO ROUND 0
    for (int index = 0; index < 512; index++) begin
      table_addresses.push_back(index[9:0]);
      table_data.push_back(table_value(index[9:0]));
    end
    ring_writes(table_addresses, table_data);
    ports_closed = 0;
    table_addresses = '{10'h200};
    table_data = '{32'h0000_0100 | LENGTH};
    ring_writes(table_addresses, table_data);
    $display("reset_xcheck: tables and CTRL written at %0t", $time);

    streaming = 1;
    wait_cycles = 0;
    while (round_valid !== 1'b1) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 20 * BLOCK_BEATS + 2000) begin
        $fatal(1, "reset_xcheck: FAIL, no round word after %0d beats", beat_index);
      end
    end
    $display("reset_xcheck: round 0 word offered at %0t after %0d beats", $time, beat_index);
    repeat (20) @(posedge clk);
    if (round_valid !== 1'b1) fail("round_valid fell while round_ready was low");

    // RESET WITH A WORD OFFERED
    @(negedge clk);
    rst_n = 1'b0;
    streaming = 0;
    fall_edge = 0;
    for (int cycle = 1; cycle <= CLK_RESET_CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;
      if (fall_edge == 0 && round_valid === 1'b0) fall_edge = cycle;
      if (cycle == CLK_SETTLE) ports_closed = 1;
    end
    rst_n = 1'b1;
    $display("reset_xcheck: round_valid fell at clk edge %0d of the reset", fall_edge);
    repeat (CHECK_CYCLES) @(posedge clk);
    if (round_data !== 96'd0) fail($sformatf("round_data is %h after the reset", round_data));

    // SHIFT
    // The design's own checks and the port checks are off, because every gated
    // register takes every edge in shift.
    if (sram_gates != SRAM_GATES) fail($sformatf("%0d SRAM clock gates found, not %0d", sram_gates, SRAM_GATES));
    $assertoff(0, dut);
    clk_checking = 0;
    ports_closed = 0;
    @(negedge clk);
    scan_en = 1'b1;
    @(negedge clk);
    shift_checking = 1;
    repeat (SHIFT_CYCLES) @(negedge clk);
    shift_checking = 0;
    scan_en = 1'b0;
    $display("reset_xcheck: scan_en high for %0d cycles at %0d SRAM clock gates", SHIFT_CYCLES, sram_gates);

    if (failures == 0) begin
      $display("reset_xcheck: own checks PASS, no unknown control output after reset, round_valid cleared by rst_n, SRAM clock gates known and open in shift");
      $finish;
    end
    $fatal(1, "reset_xcheck: FAIL, %0d failures", failures);
  end

  initial begin
    #2ms;
    $fatal(1, "reset_xcheck: FAIL, time-out");
  end

endmodule

// SRAM CLOCK GATES
// Bound into every x5 gate, in the RTL and in the netlists alike.
module reset_xcheck_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  input  logic GCLK
);

  int clock_edges;
  int gated_edges;

  initial begin
    clock_edges = 0;
    gated_edges = 0;
    reset_xcheck_tb.sram_gates++;
  end

  always @(negedge CLK) begin
    if (reset_xcheck_tb.clk_checking && $isunknown(ENA)) begin
      reset_xcheck_tb.fail($sformatf("%m: the gate enable is %b", ENA));
    end
    if (reset_xcheck_tb.shift_checking && gated_edges != clock_edges) begin
      reset_xcheck_tb.fail($sformatf("%m: %0d of %0d clk edges passed in shift", gated_edges, clock_edges));
    end
  end

  always @(posedge CLK) begin
    if (reset_xcheck_tb.shift_checking) begin
      clock_edges++;
    end
    #0.1;
    if (reset_xcheck_tb.clk_checking && $isunknown(GCLK)) begin
      reset_xcheck_tb.fail($sformatf("%m: the gated clock is %b", GCLK));
    end
  end

  always @(posedge GCLK) begin
    if (reset_xcheck_tb.shift_checking) begin
      gated_edges++;
    end
  end

endmodule

bind ICGx5_ASAP7_75t_L reset_xcheck_gate u_reset_xcheck_gate (.*);
