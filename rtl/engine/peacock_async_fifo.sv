// Four-entry asynchronous FIFO with Gray-coded pointers.

module peacock_async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             write_clk,
  input  logic             write_clear_n,  // write pointer, port closed while low
  input  logic             storage_rst_n,  // storage, write domain
  input  logic             test_enable,
  input  logic             write_en,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_clear_n,   // read pointer, port closed while low
  input  logic             read_en,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  logic [2:0]       write_bin;
  logic [2:0]       write_gray;
  logic [2:0]       write_gray_sync;
  logic [2:0]       read_bin;
  logic [2:0]       read_gray;
  logic [2:0]       read_gray_sync;
  logic             push;
  logic             pop;
  logic [2:0]       write_bin_next;
  logic [2:0]       read_bin_next;
  logic [3:0][WIDTH-1:0] storage;

  // WRITE SIDE
  assign write_full = !write_clear_n || (write_gray == {~read_gray_sync[2:1], read_gray_sync[0]});
  assign push = write_en && !write_full;
  assign write_bin_next = write_bin + 3'd1;

  always_ff @(posedge write_clk) begin
    if (!write_clear_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  peacock_sync #(
    .WIDTH  (3),
    .STAGES (3)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_clear_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // STORAGE
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign entry_enable = push && write_bin[1:0] == entry;

    peacock_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_enable),
      .rst_n       (storage_rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!storage_rst_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= write_data;
      end
    end

    assign storage[entry] = entry_data;
  end

  // READ SIDE
  // The read mux crosses domains. An entry is read only after its write
  // pointer has passed the synchronizer, so it is stable by then.
  assign read_data = storage[read_bin[1:0]];
  assign read_empty = !read_clear_n || (read_gray == write_gray_sync);
  assign pop = read_en && !read_empty;
  assign read_bin_next = read_bin + 3'd1;

  always_ff @(posedge read_clk) begin
    if (!read_clear_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  peacock_sync #(
    .WIDTH  (3),
    .STAGES (3)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_clear_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

endmodule
