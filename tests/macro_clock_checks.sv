package peacock_macro_clock_pkg;

  // A gate that is stuck fails in every cycle, so each checker prints its first few failures only.
  localparam int SHOWN = 4;

  bit report_due;                          // set when the workload's final word is taken

endpackage

// CLOCK PIN
// Every check runs on the falling edge of clk, when the rising edge and the
// registers it loaded have settled. The values captured on the falling edge
// before it are those that the gate's latch and the macro see at that rising edge.
module peacock_clock_pin_checks (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,                     // the enable at the macro's own pin
  input  logic pin_clk,
  output int   enabled_cycles,
  output int   cycles
);

  import peacock_macro_clock_pkg::*;

  int   pin_edges;
  int   edges_before;
  int   passed;
  int   failures;
  logic due_enable;
  logic due_rst_n;
  logic due_scan_en;
  bit   armed;

  initial begin
    pin_edges = 0;
    edges_before = 0;
    failures = 0;
    enabled_cycles = 0;
    cycles = 0;
    armed = 0;
  end

  always @(posedge pin_clk) begin
    pin_edges++;
  end

  always @(negedge clk) begin
    passed = pin_edges - edges_before;
    if (armed) begin
      if (due_rst_n === 1'b1 && due_scan_en === 1'b0 && due_enable === 1'b0) begin
        no_edge_while_idle : assert (passed == 0)
          else if (++failures <= SHOWN) $error("%m: a clock edge reached the macro with its enable low");
      end
      if (due_enable === 1'b1) begin
        enabled_edge_passes : assert (passed == 1)
          else if (++failures <= SHOWN) $error("%m: %0d clock edges reached the macro with its enable high, not one", passed);
      end
      if (due_rst_n === 1'b0 || due_scan_en === 1'b1) begin
        open_in_reset_and_scan : assert (passed == 1)
          else if (++failures <= SHOWN) $error("%m: %0d clock edges reached the macro in reset or shift, not one", passed);
      end
      if (due_rst_n === 1'b1) begin
        cycles++;
        if (due_enable === 1'b1) begin
          enabled_cycles++;
        end
      end
    end
    edges_before = pin_edges;
    due_enable = enable;
    due_rst_n = rst_n;
    due_scan_en = scan_en;
    if (rst_n === 1'b0) begin
      armed = 1;
    end
  end

endmodule

// MACRO
// A copy of the macro's contents, written from the write pins, gives the word
// that each enabled read must return. Bits never written are not judged.
module peacock_macro_checks #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 32,
  parameter bit TWO_PORT = 0               // separate read and write clocks (the register file)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    read_clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic [DATA_BITS-1:0]    read_data,
  input  logic                    write_clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [DATA_BITS-1:0]    write_data,
  input  logic [DATA_BITS-1:0]    write_mask
);

  import peacock_macro_clock_pkg::*;

  // CLOCK PINS
  int read_cycles;
  int write_cycles;
  int cycles;
  int unused_cycles;

  peacock_clock_pin_checks u_read_pin (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (read_enable),
    .pin_clk        (read_clk),
    .enabled_cycles (read_cycles),
    .cycles         (cycles)
  );

  if (TWO_PORT) begin : g_write_pin
    peacock_clock_pin_checks u_write_pin (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .enable         (write_enable),
      .pin_clk        (write_clk),
      .enabled_cycles (write_cycles),
      .cycles         (unused_cycles)
    );
  end else begin : g_single_port
    assign write_cycles = 0;
  end

  // READ DATA
  logic [DATA_BITS-1:0]    contents [1 << ADDRESS_BITS];
  logic [DATA_BITS-1:0]    written [1 << ADDRESS_BITS];
  logic                    due_read;
  logic [ADDRESS_BITS-1:0] due_read_address;
  logic                    due_write;
  logic [ADDRESS_BITS-1:0] due_write_address;
  logic [DATA_BITS-1:0]    due_write_data;
  logic [DATA_BITS-1:0]    due_write_mask;
  logic [DATA_BITS-1:0]    data_before;
  int                      failures;
  bit                      armed;

  initial begin
    armed = 0;
    failures = 0;
    foreach (written[i]) begin
      written[i] = '0;
    end
  end

  always @(negedge clk) begin
    if (armed) begin
      if (due_read === 1'b1) begin
        read_returns_word : assert (((read_data ^ contents[due_read_address]) & written[due_read_address]) === '0)
          else if (++failures <= SHOWN) $error("%m: a read of word %0d gave %h, where %h was written", due_read_address,
                                               read_data, contents[due_read_address]);
      end else begin
        read_data_held : assert (read_data === data_before)
          else if (++failures <= SHOWN) $error("%m: the read data changed from %h to %h with no read", data_before, read_data);
      end

      // A single port also reads on a write, so the read above takes the old word.
      if (due_write === 1'b1 && !$isunknown(due_write_address)) begin
        contents[due_write_address] = (due_write_data & due_write_mask) | (contents[due_write_address] & ~due_write_mask);
        if ($isunknown(due_write_data & due_write_mask)) begin
          written[due_write_address] = written[due_write_address] & ~due_write_mask;
        end else begin
          written[due_write_address] = written[due_write_address] | due_write_mask;
        end
      end
    end
    due_read = read_enable;
    due_read_address = read_address;
    due_write = write_enable;
    due_write_address = write_address;
    due_write_data = write_data;
    due_write_mask = write_mask;
    data_before = read_data;
    if (rst_n === 1'b0) begin
      armed = 1;
    end
  end

  // WORKLOAD SHARE
  // The line gives the share of the cycles out of reset with each enable high,
  // from the first reset to the workload's final word.
  bit reported;

  initial begin
    reported = 0;
  end

  // The wrapper's instance name, second last in the path
  function automatic string wrapper_name(string path);
    int last;
    int previous;
    last = -1;
    previous = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        previous = last;
        last = i;
      end
    end
    return path.substr(previous + 1, last - 1);
  endfunction

  always @(negedge clk) begin
    if (report_due && !reported) begin
      reported = 1;
      if (TWO_PORT) begin
        $display("macro %s ren %0.2f%% (%0d) wen %0.2f%% (%0d) of %0d cycles", wrapper_name($sformatf("%m")),
                 100.0 * read_cycles / cycles, read_cycles, 100.0 * write_cycles / cycles, write_cycles, cycles);
      end else begin
        $display("macro %s ce %0.2f%% (%0d) of %0d cycles", wrapper_name($sformatf("%m")),
                 100.0 * read_cycles / cycles, read_cycles, cycles);
      end
    end
  end

endmodule

// WORKLOAD END
module peacock_macro_report_trigger (
  input  logic clk,
  input  logic round_valid,
  input  logic round_ready,
  input  logic final_flag
);

  import peacock_macro_clock_pkg::*;

  bit workload;

  initial begin
    report_due = 0;
    workload = $test$plusargs("test=workload");
  end

  always @(negedge clk) begin
    if (workload && round_valid === 1'b1 && round_ready === 1'b1 && final_flag === 1'b1) begin
      report_due = 1;
    end
  end

endmodule

// BINDS
bind peacock_land_ram peacock_macro_checks #(
  .ADDRESS_BITS (8),
  .DATA_BITS    (128)
) u_macro_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .read_clk      (u_macro.clk),
  .read_enable   (u_macro.ce_in),
  .read_address  (u_macro.addr_in),
  .read_data     (u_macro.rd_out),
  .write_clk     (u_macro.clk),
  .write_enable  (u_macro.ce_in & u_macro.we_in),
  .write_address (u_macro.addr_in),
  .write_data    (u_macro.wd_in),
  .write_mask    ({128{1'b1}})
);

bind peacock_table_ram peacock_macro_checks #(
  .ADDRESS_BITS (8),
  .DATA_BITS    (32)
) u_macro_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .read_clk      (u_macro.clk),
  .read_enable   (u_macro.ce_in),
  .read_address  (u_macro.addr_in),
  .read_data     (u_macro.rd_out),
  .write_clk     (u_macro.clk),
  .write_enable  (u_macro.ce_in & u_macro.we_in),
  .write_address (u_macro.addr_in),
  .write_data    (u_macro.wd_in),
  .write_mask    ({32{1'b1}})
);

bind peacock_rf_ram peacock_macro_checks #(
  .ADDRESS_BITS (7),
  .DATA_BITS    (64),
  .TWO_PORT     (1)
) u_macro_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .read_clk      (u_macro.rclk),
  .read_enable   (u_macro.ren_in),
  .read_address  (u_macro.raddr_in),
  .read_data     (u_macro.rdata_out),
  .write_clk     (u_macro.wclk),
  .write_enable  (u_macro.wen_in),
  .write_address (u_macro.waddr_in),
  .write_data    (u_macro.wdata_in),
  .write_mask    (u_macro.wmask_in)
);

bind peacock_engine peacock_macro_report_trigger u_macro_report (
  .clk         (clk),
  .round_valid (round_valid),
  .round_ready (round_ready),
  .final_flag  (round_data[95])
);
