module peacock_tile_tb;
  import peacock_tile_pkg::*;
  localparam int M = 4;  // the tile's MULTIPLIERS
  localparam longint unsigned P = 64'h7fffffff;

  logic clk = 0;
  always #1 clk = ~clk;
  logic rst_n;
  logic op_valid, op_first, op_last;
  logic [30:0] op_lane0, op_lane1, bc_data;
  logic cmd_valid; logic [2:0] cmd_pass; logic [7:0] cmd_count;
  logic cmd_done, sum_valid; logic [30:0] sum_g0, sum_g1, sum_g2;
  logic rfa_ren, rfa_wen, rfb_ren, rfb_wen;
  logic [6:0] rfa_raddr, rfa_waddr, rfb_raddr, rfb_waddr;
  logic [63:0] rfa_rdata, rfa_wdata, rfb_rdata, rfb_wdata;
  logic [1:0] rfa_wmask, rfb_wmask;
  logic [2:0] node_id;
  logic [15:0] node_in_data, node_out_data; logic node_in_frame, node_out_frame;
  logic scan_en; logic [9:0] scan_in, scan_out;

  peacock_tile dut (.*);

  // REGISTER FILES
  logic [63:0] rfa [128];
  logic [63:0] rfb [128];
  always @(posedge clk) begin
    if (rfa_ren) rfa_rdata <= rfa[rfa_raddr];
    if (rfb_ren) rfb_rdata <= rfb[rfb_raddr];
    if (rfa_wen) begin
      if (rfa_wmask[0]) rfa[rfa_waddr][31:0] <= rfa_wdata[31:0];
      if (rfa_wmask[1]) rfa[rfa_waddr][63:32] <= rfa_wdata[63:32];
    end
    if (rfb_wen) begin
      if (rfb_wmask[0]) rfb[rfb_waddr][31:0] <= rfb_wdata[31:0];
      if (rfb_wmask[1]) rfb[rfb_waddr][63:32] <= rfb_wdata[63:32];
    end
  end

  // MONITOR
  int cycle = 0;
  int cmd_cycle, sum_cycle, done_cycle, last_acc_cycle;
  int last_beat;
  int first_read = -1, last_read, first_issue = -1, last_issue, abort_cycle = -1000;
  int sum_count = 0, done_count = 0, write_count_a = 0, write_count_b = 0;
  logic [30:0] got_g0, got_g1, got_g2;
  int errors = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && cycle > 8 && $isunknown({cmd_done, sum_valid, rfa_ren, rfa_wen, rfb_ren, rfb_wen, node_out_frame, node_out_data, scan_out})) begin
      $display("ERROR unknown control output at cycle %0d", cycle); errors++;
    end
    if (rst_n && cycle > 8 && rfa_ren && $isunknown(rfa_raddr)) begin $display("ERROR unknown read address"); errors++; end
    if (rst_n && cycle > 8 && rfa_wen && $isunknown({rfa_waddr, rfa_wmask, rfa_wdata})) begin $display("ERROR unknown write"); errors++; end
    if (rst_n && cycle > 8 && rfb_wen && $isunknown({rfb_waddr, rfb_wmask, rfb_wdata})) begin $display("ERROR unknown write b"); errors++; end
    if (rst_n && cycle > 8 && sum_valid && $isunknown({sum_g0, sum_g1, sum_g2})) begin $display("ERROR unknown sums"); errors++; end
    if (cmd_valid) cmd_cycle = cycle;
    if (sum_valid) begin
      sum_cycle = cycle; sum_count++;
      got_g0 = sum_g0; got_g1 = sum_g1; got_g2 = sum_g2;
    end
    if (cmd_done) begin done_cycle = cycle; done_count++; end
    if (rfa_wen) write_count_a++;
    if (rfb_wen) write_count_b++;
    if (cmd_valid && cmd_pass != 3'd7) begin first_read = -1; first_issue = -1; abort_cycle = -1000; end
    if (cmd_valid && cmd_pass == 3'd7) abort_cycle = cycle;
    if (rfa_ren) begin if (first_read < 0) first_read = cycle; last_read = cycle; end
    if ((rfa_wen || rfb_wen || rfa_ren || rfb_ren || sum_valid || cmd_done) && cycle > abort_cycle + 2 && cycle < abort_cycle + 40) begin
      $display("ERROR activity %0d cycles after ABORT", cycle - abort_cycle); errors++;
    end
    if (rfa_wen && (rfa_wdata[31] || rfa_wdata[63])) begin $display("ERROR bit 31 set in write"); errors++; end
  end

  function automatic longint unsigned mm(longint unsigned a, longint unsigned b);
    return (a * b) % P;
  endfunction
  function automatic longint unsigned ma(longint unsigned a, longint unsigned b);
    return (a + b) % P;
  endfunction
  function automatic longint unsigned ms(longint unsigned a, longint unsigned b);
    return (a + P - b) % P;
  endfunction
  function automatic logic [30:0] rnd();
    int r; r = $urandom_range(0, 15);
    if (r == 0) return 31'(P - 1);
    if (r == 1) return 31'd0;
    if (r == 2) return 31'(P - 2);
    return 31'($urandom() % P);
  endfunction

  // reference entries of this tile
  longint unsigned ea [256];
  longint unsigned eb [256];
  int entries;
  longint products_expected = 0;

  task automatic idle_inputs();
    op_valid = 0; op_first = 0; op_last = 0; cmd_valid = 0; cmd_pass = 0; cmd_count = 0;
    node_in_data = 0; node_in_frame = 0;
  endtask

  task automatic check_rf(string what);
    for (int m = 0; m < entries / 2; m++) begin
      if (rfa[m][30:0] != ea[2*m] || rfa[m][62:32] != ea[2*m+1] || rfb[m][30:0] != eb[2*m] || rfb[m][62:32] != eb[2*m+1]) begin
        $display("ERROR %s: word %0d RF_A %h RF_B %h expected a %h %h b %h %h", what, m, rfa[m], rfb[m], ea[2*m+1], ea[2*m], eb[2*m+1], eb[2*m]);
        errors++;
        return;
      end
    end
  endtask

  task automatic send_cmd(logic [2:0] pass, int count);
    @(negedge clk);
    cmd_valid = 1; cmd_pass = pass; cmd_count = 8'(count);
    @(negedge clk);
    cmd_valid = 0;
  endtask

  task automatic wait_done(int limit, output int latency);
    int start;
    int prior;
    prior = done_count;
    start = cycle;
    while (done_count == prior && cycle - start < limit) @(negedge clk);
    if (done_count == prior) begin $display("ERROR timeout waiting for cmd_done"); errors++; end
    latency = done_cycle - cmd_cycle;
  endtask

  // FOLD
  task automatic do_fold(int rows, int max_gap);
    longint unsigned acc0, acc1;
    logic [30:0] w, l0, l1;
    int lat;
    for (int block = 0; block < 2; block++) begin
      for (int q = 0; q < rows; q++) begin
        acc0 = 0; acc1 = 0;
        if (block == 0 && q == 0) begin
          @(negedge clk);
          cmd_valid = 1; cmd_pass = PASS_FOLD; cmd_count = 8'(rows);
        end
        for (int i = 0; i < 256; i++) begin
          @(negedge clk);
          cmd_valid = 0;
          w = rnd(); l0 = rnd(); l1 = rnd();
          op_valid = 1; op_first = i == 0; op_last = i == 255;
          op_lane0 = l0; op_lane1 = l1; bc_data = w;
          acc0 = (acc0 + mm(w, l0)) % P;
          acc1 = (acc1 + mm(w, l1)) % P;
        end
        if (block == 0) begin ea[2*q] = acc0; ea[2*q+1] = acc1; end
        else begin eb[2*q] = acc0; eb[2*q+1] = acc1; end
        products_expected += 512;
        if (max_gap > 0) begin
          int gap;
          gap = $urandom_range(0, 1) ? 0 : $urandom_range(1, max_gap);
          repeat (gap) begin
            @(negedge clk); op_valid = 0; op_first = 0; op_last = 0;
            op_lane0 = rnd(); bc_data = rnd();
          end
        end
      end
    end
    @(negedge clk); op_valid = 0; op_first = 0; op_last = 0;
    last_beat = cycle - 1;
    entries = 2 * rows;
    wait_done(400, lat);
    $display("FOLD R=%0d cmd_done %0d cycles after the last beat", rows, done_cycle - last_beat);
    check_rf("fold");
  endtask

  task automatic expect_sums(longint unsigned g0, longint unsigned g1, longint unsigned g2, string what);
    if (got_g0 != g0 || got_g1 != g1 || got_g2 != g2) begin
      $display("ERROR %s sums %h %h %h expected %h %h %h", what, got_g0, got_g1, got_g2, g0, g1, g2);
      errors++;
    end
  endtask

  task automatic do_eval(int words, output int latency);
    longint unsigned g0, g1, g2;
    int before_sum;
    g0 = 0; g1 = 0; g2 = 0;
    for (int m = 0; m < words; m++) begin
      g0 = ma(g0, mm(ea[2*m], eb[2*m]));
      g1 = ma(g1, mm(ea[2*m+1], eb[2*m+1]));
      g2 = ma(g2, mm(ms(2*ea[2*m+1] % P, ea[2*m]), ms(2*eb[2*m+1] % P, eb[2*m])));
    end
    before_sum = sum_count;
    bc_data = rnd();
    send_cmd(PASS_EVAL, words);
    wait_done(2000, latency);
    if (sum_count != before_sum + 1 || sum_cycle != done_cycle) begin $display("ERROR eval sum_valid/cmd_done"); errors++; end
    latency = sum_cycle - cmd_cycle;
    expect_sums(g0, g1, g2, $sformatf("EVAL W=%0d", words));
    products_expected += 3 * words;
  endtask

  task automatic do_bind_eval(int groups, output int latency);
    longint unsigned g0, g1, g2, rho;
    longint unsigned na [256];
    longint unsigned nb [256];
    int before_sum;
    rho = rnd();
    for (int m = 0; m < 2 * groups; m++) begin
      na[m] = ma(ea[2*m], mm(rho, ms(ea[2*m+1], ea[2*m])));
      nb[m] = ma(eb[2*m], mm(rho, ms(eb[2*m+1], eb[2*m])));
    end
    // words beyond G keep their old contents
    for (int m = 2 * groups; m < entries; m++) begin na[m] = ea[m]; nb[m] = eb[m]; end
    for (int m = 0; m < entries; m++) begin ea[m] = na[m]; eb[m] = nb[m]; end
    g0 = 0; g1 = 0; g2 = 0;
    for (int u = 0; u < groups; u++) begin
      g0 = ma(g0, mm(ea[2*u], eb[2*u]));
      g1 = ma(g1, mm(ea[2*u+1], eb[2*u+1]));
      g2 = ma(g2, mm(ms(2*ea[2*u+1] % P, ea[2*u]), ms(2*eb[2*u+1] % P, eb[2*u])));
    end
    before_sum = sum_count;
    bc_data = 31'(rho);
    send_cmd(PASS_BIND_EVAL, groups);
    wait_done(2000, latency);
    if (sum_count != before_sum + 1 || sum_cycle != done_cycle) begin $display("ERROR bind_eval sum_valid/cmd_done"); errors++; end
    latency = sum_cycle - cmd_cycle;
    expect_sums(g0, g1, g2, $sformatf("BIND_EVAL G=%0d", groups));
    check_rf($sformatf("BIND_EVAL G=%0d", groups));
    products_expected += 7 * groups;
  endtask

  task automatic do_bind_last(output longint unsigned a, output longint unsigned b, output int latency);
    longint unsigned rho;
    rho = rnd();
    a = ma(ea[0], mm(rho, ms(ea[1], ea[0])));
    b = ma(eb[0], mm(rho, ms(eb[1], eb[0])));
    bc_data = 31'(rho);
    send_cmd(PASS_BIND_LAST, 0);
    wait_done(200, latency);
    latency = sum_cycle - cmd_cycle;
    if (sum_cycle != done_cycle) begin $display("ERROR bind_last sum_valid/cmd_done"); errors++; end
    expect_sums(a, b, 0, "BIND_LAST");
    products_expected += 2;
  endtask

  task automatic do_gather(longint unsigned ga [8], longint unsigned gb [8]);
    int lat;
    send_cmd(PASS_GATHER, 0);
    for (int t = 0; t < 8; t++) begin
      repeat ($urandom_range(0, 3)) begin @(negedge clk); op_valid = 0; end
      @(negedge clk);
      op_valid = 1; op_lane0 = 31'(ga[t]); op_lane1 = 31'(gb[t]);
      ea[t] = ga[t]; eb[t] = gb[t];
    end
    @(negedge clk); op_valid = 0;
    entries = 8;
    wait_done(100, lat);
    check_rf("gather");
  endtask

  // RING
  task automatic ring_frame(logic [15:0] w0, logic [15:0] w1, logic [15:0] w2, output logic [15:0] r0, output logic [15:0] r1, output logic [15:0] r2);
    @(negedge clk); node_in_frame = 1; node_in_data = w0;
    @(negedge clk); node_in_frame = 0; node_in_data = w1;
    if (!node_out_frame) begin $display("ERROR ring frame bit not forwarded"); errors++; end
    r0 = node_out_data;
    @(negedge clk); node_in_data = w2;
    r1 = node_out_data;
    @(negedge clk); node_in_data = 0;
    r2 = node_out_data;
  endtask

  task automatic ring_access(logic [1:0] kind, logic [9:0] address, logic [31:0] data, output logic [3:0] status, output logic [31:0] value);
    logic [15:0] r0, r1, r2;
    ring_frame({4'd0, kind, address}, data[31:16], data[15:0], r0, r1, r2);
    if (r0[11:10] != 2'd3 || r0[9:0] != address) begin $display("ERROR ring no response %h", r0); errors++; end
    status = r0[15:12];
    value = {r1, r2};
    if (status != 0 && value != 0) begin $display("ERROR ring data words not zero"); errors++; end
  endtask

  task automatic ring_read(logic [3:0] index, output logic [31:0] value);
    logic [3:0] status;
    ring_access(2'd1, 10'h300 + 10'(16 * node_id) + 10'(index), 32'h0, status, value);
    if (status != 0) begin $display("ERROR ring read status %0d", status); errors++; end
  endtask

  task automatic ring_tests();
    logic [3:0] status; logic [31:0] value;
    logic [15:0] r0, r1, r2;
    // other tiles and other kinds pass unchanged
    for (int other = 0; other < 8; other++) begin
      if (other != node_id) begin
        ring_frame({4'd0, 2'd1, 10'h300 + 10'(16 * other)}, 16'h1234, 16'h5678, r0, r1, r2);
        if (r0 != {4'd0, 2'd1, 10'h300 + 10'(16 * other)} || r1 != 16'h1234 || r2 != 16'h5678) begin $display("ERROR ring forward"); errors++; end
      end
    end
    ring_frame({4'd0, 2'd0, 10'h000}, 16'h0, 16'h0, r0, r1, r2);
    if (r0 != 0 || r1 != 0 || r2 != 0) begin $display("ERROR free slot changed"); errors++; end
    ring_frame({4'd1, 2'd3, 10'h300 + 10'(16 * node_id)}, 16'hdead, 16'hbeef, r0, r1, r2);
    if (r0 != {4'd1, 2'd3, 10'h300 + 10'(16 * node_id)} || r1 != 16'hdead || r2 != 16'hbeef) begin $display("ERROR response changed"); errors++; end
    ring_frame({4'd0, 2'd1, 10'h201}, 16'h0, 16'h0, r0, r1, r2);
    if (r0 != {4'd0, 2'd1, 10'h201}) begin $display("ERROR engine request changed"); errors++; end
    // errors for other registers and writes to read-only ones
    for (int r = 2; r < 16; r++) begin
      ring_access(2'd1, 10'h300 + 10'(16 * node_id) + 10'(r), 0, status, value);
      if (status != 3) begin $display("ERROR register %0d status %0d", r, status); errors++; end
    end
    ring_access(2'd2, 10'h300 + 10'(16 * node_id), 32'hffffffff, status, value);
    if (status != 3) begin $display("ERROR write STATUS status %0d", status); errors++; end
    ring_access(2'd2, 10'h300 + 10'(16 * node_id) + 1, 32'hffffffff, status, value);
    if (status != 3) begin $display("ERROR write PRODUCTS status %0d", status); errors++; end
    ring_access(2'd2, 10'h300 + 10'(16 * node_id) + 2, 32'h1, status, value);
    if (status != 3) begin $display("ERROR write register 2 status %0d", status); errors++; end
  endtask

  task automatic check_products(string what);
    logic [31:0] value;
    ring_read(4'd1, value);
    if (value != 32'(products_expected)) begin $display("ERROR %s products %0d expected %0d", what, value, products_expected); errors++; end
  endtask

  // full job of length n in this tile and the final rounds on gathered data
  task automatic job(int n, int max_gap, bit report);
    int lat, groups;
    longint unsigned a, b;
    longint unsigned ga [8];
    longint unsigned gb [8];
    int rows;
    rows = 1 << (n - 4);
    do_fold(rows, max_gap);
    do_eval(rows, lat);
    if (report) $display("RESULT M=%0d EVAL W=%0d latency %0d", M, rows, lat);
    for (groups = rows / 2; groups >= 1; groups /= 2) begin
      do_bind_eval(groups, lat);
      if (report) $display("RESULT M=%0d BIND_EVAL G=%0d latency %0d reads span %0d", M, groups, lat, last_read - first_read + 1);
    end
    do_bind_last(a, b, lat);
    if (report) $display("RESULT M=%0d BIND_LAST latency %0d", M, lat);
    check_products("job");
    // gather eight pairs, tile 0's last rounds
    for (int t = 0; t < 8; t++) begin ga[t] = rnd(); gb[t] = rnd(); end
    ga[$urandom_range(0, 7)] = a; gb[$urandom_range(0, 7)] = b;
    do_gather(ga, gb);
    do_eval(4, lat);
    do_bind_eval(2, lat);
    do_bind_eval(1, lat);
    do_bind_last(a, b, lat);
    check_products("gather rounds");
  endtask

  task automatic quiet_check(int cycles, string what);
    int s, d;
    s = sum_count; d = done_count;
    repeat (cycles) @(negedge clk);
    if (sum_count != s || done_count != d) begin $display("ERROR %s: pulse after abort", what); errors++; end
  endtask

  task automatic random_rf(int words);
    for (int m = 0; m < 2 * words; m++) begin ea[m] = rnd(); eb[m] = rnd(); end
    for (int m = 0; m < words; m++) begin
      rfa[m] = {1'b0, 31'(ea[2*m+1]), 1'b0, 31'(ea[2*m])};
      rfb[m] = {1'b0, 31'(eb[2*m+1]), 1'b0, 31'(eb[2*m])};
    end
    entries = 2 * words;
  endtask

  initial begin
    int lat;
    logic [31:0] value;
    if (!$value$plusargs("node=%d", node_id)) node_id = 3'd5;
    idle_inputs();
    scan_en = 0; scan_in = 0; bc_data = 0; op_lane0 = 0; op_lane1 = 0;
    rst_n = 0;
    repeat (5) @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge clk);
    ring_read(4'd0, value);
    if (value != 0) begin $display("ERROR status after reset %h", value); errors++; end
    check_products("reset");
    ring_tests();

    // full size job, n = 11
    if ($test$plusargs("quick")) job(6, 3, 0);
    else job(11, 3, 1);

    // status shows the last pass
    ring_read(4'd0, value);
    if (value != {28'd0, PASS_BIND_LAST, 1'b0}) begin $display("ERROR status %h", value); errors++; end

    // abort in each pass at random points
    for (int trial = 0; trial < ($test$plusargs("quick") ? 3 : 12); trial++) begin
      int when;
      random_rf(128);
      when = $urandom_range(1, 150);
      bc_data = rnd();
      case (trial % 3)
        0: send_cmd(PASS_BIND_EVAL, 64);
        1: send_cmd(PASS_EVAL, 128);
        default: send_cmd(PASS_FOLD, 4);
      endcase
      repeat (when) begin
        @(negedge clk);
        if (trial % 3 == 2) begin op_valid = 1; op_lane0 = rnd(); op_lane1 = rnd(); op_first = 0; op_last = 0; end
      end
      op_valid = 0;
      send_cmd(PASS_ABORT, 0);
      quiet_check(40, "abort");
      ring_read(4'd0, value);
      if (value[0]) begin $display("ERROR busy after abort"); errors++; end
      // the RF may hold partial writes: reload and run a good pass
      random_rf(128);
      do_eval(128, lat);
      do_bind_eval(64, lat);
    end

    // shorter jobs, random lengths, no gaps and long gaps
    for (int n = 4; n <= ($test$plusargs("quick") ? 5 : 10); n++) begin
      products_expected = 0;
      rst_n = 0;
      repeat (3) @(negedge clk);
      rst_n = 1;
      @(negedge clk);
      job(n, (n % 2) ? 0 : 7, 0);
    end
    ring_tests();

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #40000000;
    $display("BENCH FAIL global timeout");
    $finish;
  end
endmodule
