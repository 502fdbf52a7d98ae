// Engine top level with the eight tiles, the 26 macros and the engine datapath and control.
module peacock_engine (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // OPERAND STREAM
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic [511:0]  s_axis_tdata,
  input  logic          s_axis_tlast,

  // CHALLENGE
  input  logic          chal_valid,
  output logic          chal_ready,
  input  logic [31:0]   chal_data,

  // ROUND WORDS
  output logic          round_valid,
  input  logic          round_ready,
  output logic [95:0]   round_data,

  // REGISTER RING
  input  logic [15:0]   ring_in_data,
  input  logic          ring_in_frame,
  output logic [15:0]   ring_out_data,
  output logic          ring_out_frame,

  // SCAN
  input  logic          scan_en,
  input  logic [96:0]   scan_in,
  output logic [96:0]   scan_out
);

  // RESET
  logic       reset_sync_n;
  logic       tile_reset_stage;
  logic [7:0] tile_rst_n;        // one last stage a tile

  peacock_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (reset_sync_n)
  );

  // TILE RESET
  // Every tile gets its own copy of the last stage, so the register can be
  // placed beside the tile instead of driving all eight across the die. The
  // copies are equal and must not be merged, which the synthesis register
  // policy ensures.
  always_ff @(posedge clk) begin
    tile_reset_stage <= reset_sync_n;
    tile_rst_n <= {8{tile_reset_stage}};
  end

  // TILE BUSES
  logic [7:0]        tile_op_valid;
  logic [7:0]        tile_op_first;
  logic [7:0]        tile_op_last;
  logic [7:0][30:0]  tile_op_lane0;
  logic [7:0][30:0]  tile_op_lane1;
  logic [3:0][30:0]  bc_group;
  logic [7:0]        tile_cmd_valid;
  logic [2:0]        cmd_pass;
  logic [7:0]        cmd_count;
  logic [7:0]        tile_cmd_done;
  logic [7:0]        tile_sum_valid;
  logic [7:0][30:0]  tile_sum_g0;
  logic [7:0][30:0]  tile_sum_g1;
  logic [7:0][30:0]  tile_sum_g2;
  logic [7:0]        rfa_ren;
  logic [7:0][6:0]   rfa_raddr;
  logic [7:0][63:0]  rfa_rdata;
  logic [7:0]        rfa_wen;
  logic [7:0][6:0]   rfa_waddr;
  logic [7:0][63:0]  rfa_wdata;
  logic [7:0][1:0]   rfa_wmask;
  logic [7:0]        rfb_ren;
  logic [7:0][6:0]   rfb_raddr;
  logic [7:0][63:0]  rfb_rdata;
  logic [7:0]        rfb_wen;
  logic [7:0][6:0]   rfb_waddr;
  logic [7:0][63:0]  rfb_wdata;
  logic [7:0][1:0]   rfb_wmask;
  logic [8:0][15:0]  node_data;        // node_data[t] enters tile t, [8] returns to the ring master
  logic [8:0]        node_frame;
  logic [15:0]       master_node_data;
  logic              master_node_frame;

  // LANDING AND TABLE MACRO BUSES
  logic [7:0]        land_ce;
  logic [7:0]        land_we;
  logic [7:0][7:0]   land_addr;
  logic [3:0][127:0] land_wdata;
  logic [7:0][127:0] land_rdata;
  logic              row_ce;
  logic              col_ce;
  logic              table_we;
  logic [7:0]        table_addr;
  logic [31:0]       table_wdata_q;
  logic [31:0]       row_rdata;
  logic [31:0]       col_rdata;

  // ENGINE CONTROL
  logic              job_start;
  logic [3:0]        job_length;
  logic              job_abort;
  logic              job_drain;
  logic              job_done;
  logic              stream_error;
  logic              block_b;
  logic [3:0]        job_phase;
  logic [3:0]        job_round;
  logic              reg_valid;
  logic              reg_write;
  logic [9:0]        reg_addr;
  logic [31:0]       reg_wdata;
  logic              reg_done;
  logic [1:0]        reg_status;
  logic [31:0]       reg_rdata;
  logic              table_request;
  logic              table_write;
  logic              table_column;
  logic [7:0]        table_index;
  logic [31:0]       table_wdata;
  logic              table_response;
  logic [31:0]       table_rdata;
  logic              weight_read;
  logic [7:0]        weight_index;
  logic              weight_block;
  logic              fold_mode;
  logic [30:0]       challenge;
  logic              challenge_update;
  logic              gather_valid;
  logic [30:0]       gather_a;
  logic [30:0]       gather_b;
  logic              total_valid;
  logic [30:0]       total_g0;
  logic [30:0]       total_g1;
  logic [30:0]       total_g2;
  logic              tree_active;
  logic              select_mode;
  logic              select_valid;
  logic [2:0]        select_index;

  // RING MASTER
  peacock_ring_master u_ring_master (
    .clk            (clk),
    .rst_n          (reset_sync_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_status     (reg_status),
    .reg_rdata      (reg_rdata),
    .node_out_data  (master_node_data),
    .node_out_frame (master_node_frame),
    .node_in_data   (node_data[8]),
    .node_in_frame  (node_frame[8])
  );

  // JOB CONTROL
  peacock_job_control u_job_control (
    .clk            (clk),
    .rst_n          (reset_sync_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_status     (reg_status),
    .reg_rdata      (reg_rdata),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_column   (table_column),
    .table_index    (table_index),
    .table_wdata    (table_wdata),
    .table_response (table_response),
    .table_rdata    (table_rdata),
    .table_fold     (weight_read),
    .start          (job_start),
    .length         (job_length),
    .abort          (job_abort),
    .drain          (job_drain),
    .stream_error   (stream_error),
    .job_done       (job_done),
    .phase          (job_phase),
    .round          (job_round)
  );

  // FEEDER
  peacock_feeder u_feeder (
    .clk           (clk),
    .rst_n         (reset_sync_n),
    .scan_en       (scan_en),
    .start         (job_start),
    .length        (job_length),
    .abort         (job_abort),
    .drain         (job_drain),
    .stream_error  (stream_error),
    .block_b       (block_b),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .land_ce       (land_ce),
    .land_we       (land_we),
    .land_addr     (land_addr),
    .land_wdata    (land_wdata),
    .land_rdata    (land_rdata),
    .weight_read   (weight_read),
    .weight_index  (weight_index),
    .weight_block  (weight_block),
    .gather_valid  (gather_valid),
    .gather_a      (gather_a),
    .gather_b      (gather_b),
    .op_valid      (tile_op_valid),
    .op_first      (tile_op_first),
    .op_last       (tile_op_last),
    .op_lane0      (tile_op_lane0),
    .op_lane1      (tile_op_lane1)
  );

  // EQ BROADCAST
  peacock_eq_broadcast u_eq_broadcast (
    .clk              (clk),
    .rst_n            (reset_sync_n),
    .scan_en          (scan_en),
    .weight_read      (weight_read),
    .weight_index     (weight_index),
    .weight_block     (weight_block),
    .fold_mode        (fold_mode),
    .challenge        (challenge),
    .challenge_update (challenge_update),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_column     (table_column),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .table_response   (table_response),
    .table_rdata      (table_rdata),
    .row_ce           (row_ce),
    .col_ce           (col_ce),
    .table_we         (table_we),
    .table_addr       (table_addr),
    .table_wdata_q    (table_wdata_q),
    .row_rdata        (row_rdata),
    .col_rdata        (col_rdata),
    .bc_group         (bc_group)
  );

  // ROUND ADDER TREE
  peacock_adder_tree u_adder_tree (
    .clk          (clk),
    .rst_n        (reset_sync_n),
    .scan_en      (scan_en),
    .sum_valid    (tile_sum_valid),
    .sum_g0       (tile_sum_g0),
    .sum_g1       (tile_sum_g1),
    .sum_g2       (tile_sum_g2),
    .select_mode  (select_mode),
    .select_valid (select_valid),
    .select_index (select_index),
    .total_valid  (total_valid),
    .total_g0     (total_g0),
    .total_g1     (total_g1),
    .total_g2     (total_g2),
    .active       (tree_active)
  );

  // ROUND SEQUENCER
  peacock_round_sequencer u_round_sequencer (
    .clk              (clk),
    .rst_n            (reset_sync_n),
    .scan_en          (scan_en),
    .start            (job_start),
    .length           (job_length),
    .abort            (job_abort),
    .block_b          (block_b),
    .job_done         (job_done),
    .phase            (job_phase),
    .round            (job_round),
    .cmd_valid        (tile_cmd_valid),
    .cmd_pass         (cmd_pass),
    .cmd_count        (cmd_count),
    .cmd_done         (tile_cmd_done),
    .total_valid      (total_valid),
    .total_g0         (total_g0),
    .total_g1         (total_g1),
    .total_g2         (total_g2),
    .tree_active      (tree_active),
    .select_mode      (select_mode),
    .select_valid     (select_valid),
    .select_index     (select_index),
    .gather_valid     (gather_valid),
    .gather_a         (gather_a),
    .gather_b         (gather_b),
    .fold_mode        (fold_mode),
    .challenge        (challenge),
    .challenge_update (challenge_update),
    .chal_valid       (chal_valid),
    .chal_ready       (chal_ready),
    .chal_data        (chal_data),
    .round_valid      (round_valid),
    .round_ready      (round_ready),
    .round_data       (round_data)
  );

  // LANDING BANKS A (0 TO 3) AND B (4 TO 7)
  peacock_land_ram u_land0 (
    .clk     (clk),
    .rst_n   (reset_sync_n),
    .scan_en (scan_en),
    .ce      (land_ce[0]),
    .we      (land_we[0]),
    .addr    (land_addr[0]),
    .wdata   (land_wdata[0]),
    .rdata   (land_rdata[0])
  );

  peacock_land_ram u_land1 (
    .clk     (clk),
    .rst_n   (reset_sync_n),
    .scan_en (scan_en),
    .ce      (land_ce[1]),
    .we      (land_we[1]),
    .addr    (land_addr[1]),
    .wdata   (land_wdata[1]),
    .rdata   (land_rdata[1])
  );

  peacock_land_ram u_land2 (
    .clk     (clk),
    .rst_n   (reset_sync_n),
    .scan_en (scan_en),
    .ce      (land_ce[2]),
    .we      (land_we[2]),
    .addr    (land_addr[2]),
    .wdata   (land_wdata[2]),
    .rdata   (land_rdata[2])
  );

  peacock_land_ram u_land3 (
    .clk     (clk),
    .rst_n   (reset_sync_n),
    .scan_en (scan_en),
    .ce      (land_ce[3]),
    .we      (land_we[3]),
    .addr    (land_addr[3]),
    .wdata   (land_wdata[3]),
    .rdata   (land_rdata[3])
  );

  peacock_land_ram u_land4 (
    .clk     (clk),
    .rst_n   (reset_sync_n),
    .scan_en (scan_en),
    .ce      (land_ce[4]),
    .we      (land_we[4]),
    .addr    (land_addr[4]),
    .wdata   (land_wdata[0]),
    .rdata   (land_rdata[4])
  );

  peacock_land_ram u_land5 (
    .clk     (clk),
    .rst_n   (reset_sync_n),
    .scan_en (scan_en),
    .ce      (land_ce[5]),
    .we      (land_we[5]),
    .addr    (land_addr[5]),
    .wdata   (land_wdata[1]),
    .rdata   (land_rdata[5])
  );

  peacock_land_ram u_land6 (
    .clk     (clk),
    .rst_n   (reset_sync_n),
    .scan_en (scan_en),
    .ce      (land_ce[6]),
    .we      (land_we[6]),
    .addr    (land_addr[6]),
    .wdata   (land_wdata[2]),
    .rdata   (land_rdata[6])
  );

  peacock_land_ram u_land7 (
    .clk     (clk),
    .rst_n   (reset_sync_n),
    .scan_en (scan_en),
    .ce      (land_ce[7]),
    .we      (land_we[7]),
    .addr    (land_addr[7]),
    .wdata   (land_wdata[3]),
    .rdata   (land_rdata[7])
  );

  // EQUALITY-WEIGHT TABLES
  peacock_table_ram u_eq_row (
    .clk     (clk),
    .rst_n   (reset_sync_n),
    .scan_en (scan_en),
    .ce      (row_ce),
    .we      (table_we),
    .addr    (table_addr),
    .wdata   (table_wdata_q),
    .rdata   (row_rdata)
  );

  peacock_table_ram u_eq_col (
    .clk     (clk),
    .rst_n   (reset_sync_n),
    .scan_en (scan_en),
    .ce      (col_ce),
    .we      (table_we),
    .addr    (table_addr),
    .wdata   (table_wdata_q),
    .rdata   (col_rdata)
  );

  // TILE REGISTER FILES
  peacock_rf_ram u_rfa0 (
    .clk     (clk),
    .rst_n   (tile_rst_n[0]),
    .scan_en (scan_en),
    .ren     (rfa_ren[0]),
    .raddr   (rfa_raddr[0]),
    .rdata   (rfa_rdata[0]),
    .wen     (rfa_wen[0]),
    .waddr   (rfa_waddr[0]),
    .wdata   (rfa_wdata[0]),
    .wmask   (rfa_wmask[0])
  );

  peacock_rf_ram u_rfa1 (
    .clk     (clk),
    .rst_n   (tile_rst_n[1]),
    .scan_en (scan_en),
    .ren     (rfa_ren[1]),
    .raddr   (rfa_raddr[1]),
    .rdata   (rfa_rdata[1]),
    .wen     (rfa_wen[1]),
    .waddr   (rfa_waddr[1]),
    .wdata   (rfa_wdata[1]),
    .wmask   (rfa_wmask[1])
  );

  peacock_rf_ram u_rfa2 (
    .clk     (clk),
    .rst_n   (tile_rst_n[2]),
    .scan_en (scan_en),
    .ren     (rfa_ren[2]),
    .raddr   (rfa_raddr[2]),
    .rdata   (rfa_rdata[2]),
    .wen     (rfa_wen[2]),
    .waddr   (rfa_waddr[2]),
    .wdata   (rfa_wdata[2]),
    .wmask   (rfa_wmask[2])
  );

  peacock_rf_ram u_rfa3 (
    .clk     (clk),
    .rst_n   (tile_rst_n[3]),
    .scan_en (scan_en),
    .ren     (rfa_ren[3]),
    .raddr   (rfa_raddr[3]),
    .rdata   (rfa_rdata[3]),
    .wen     (rfa_wen[3]),
    .waddr   (rfa_waddr[3]),
    .wdata   (rfa_wdata[3]),
    .wmask   (rfa_wmask[3])
  );

  peacock_rf_ram u_rfa4 (
    .clk     (clk),
    .rst_n   (tile_rst_n[4]),
    .scan_en (scan_en),
    .ren     (rfa_ren[4]),
    .raddr   (rfa_raddr[4]),
    .rdata   (rfa_rdata[4]),
    .wen     (rfa_wen[4]),
    .waddr   (rfa_waddr[4]),
    .wdata   (rfa_wdata[4]),
    .wmask   (rfa_wmask[4])
  );

  peacock_rf_ram u_rfa5 (
    .clk     (clk),
    .rst_n   (tile_rst_n[5]),
    .scan_en (scan_en),
    .ren     (rfa_ren[5]),
    .raddr   (rfa_raddr[5]),
    .rdata   (rfa_rdata[5]),
    .wen     (rfa_wen[5]),
    .waddr   (rfa_waddr[5]),
    .wdata   (rfa_wdata[5]),
    .wmask   (rfa_wmask[5])
  );

  peacock_rf_ram u_rfa6 (
    .clk     (clk),
    .rst_n   (tile_rst_n[6]),
    .scan_en (scan_en),
    .ren     (rfa_ren[6]),
    .raddr   (rfa_raddr[6]),
    .rdata   (rfa_rdata[6]),
    .wen     (rfa_wen[6]),
    .waddr   (rfa_waddr[6]),
    .wdata   (rfa_wdata[6]),
    .wmask   (rfa_wmask[6])
  );

  peacock_rf_ram u_rfa7 (
    .clk     (clk),
    .rst_n   (tile_rst_n[7]),
    .scan_en (scan_en),
    .ren     (rfa_ren[7]),
    .raddr   (rfa_raddr[7]),
    .rdata   (rfa_rdata[7]),
    .wen     (rfa_wen[7]),
    .waddr   (rfa_waddr[7]),
    .wdata   (rfa_wdata[7]),
    .wmask   (rfa_wmask[7])
  );

  peacock_rf_ram u_rfb0 (
    .clk     (clk),
    .rst_n   (tile_rst_n[0]),
    .scan_en (scan_en),
    .ren     (rfb_ren[0]),
    .raddr   (rfb_raddr[0]),
    .rdata   (rfb_rdata[0]),
    .wen     (rfb_wen[0]),
    .waddr   (rfb_waddr[0]),
    .wdata   (rfb_wdata[0]),
    .wmask   (rfb_wmask[0])
  );

  peacock_rf_ram u_rfb1 (
    .clk     (clk),
    .rst_n   (tile_rst_n[1]),
    .scan_en (scan_en),
    .ren     (rfb_ren[1]),
    .raddr   (rfb_raddr[1]),
    .rdata   (rfb_rdata[1]),
    .wen     (rfb_wen[1]),
    .waddr   (rfb_waddr[1]),
    .wdata   (rfb_wdata[1]),
    .wmask   (rfb_wmask[1])
  );

  peacock_rf_ram u_rfb2 (
    .clk     (clk),
    .rst_n   (tile_rst_n[2]),
    .scan_en (scan_en),
    .ren     (rfb_ren[2]),
    .raddr   (rfb_raddr[2]),
    .rdata   (rfb_rdata[2]),
    .wen     (rfb_wen[2]),
    .waddr   (rfb_waddr[2]),
    .wdata   (rfb_wdata[2]),
    .wmask   (rfb_wmask[2])
  );

  peacock_rf_ram u_rfb3 (
    .clk     (clk),
    .rst_n   (tile_rst_n[3]),
    .scan_en (scan_en),
    .ren     (rfb_ren[3]),
    .raddr   (rfb_raddr[3]),
    .rdata   (rfb_rdata[3]),
    .wen     (rfb_wen[3]),
    .waddr   (rfb_waddr[3]),
    .wdata   (rfb_wdata[3]),
    .wmask   (rfb_wmask[3])
  );

  peacock_rf_ram u_rfb4 (
    .clk     (clk),
    .rst_n   (tile_rst_n[4]),
    .scan_en (scan_en),
    .ren     (rfb_ren[4]),
    .raddr   (rfb_raddr[4]),
    .rdata   (rfb_rdata[4]),
    .wen     (rfb_wen[4]),
    .waddr   (rfb_waddr[4]),
    .wdata   (rfb_wdata[4]),
    .wmask   (rfb_wmask[4])
  );

  peacock_rf_ram u_rfb5 (
    .clk     (clk),
    .rst_n   (tile_rst_n[5]),
    .scan_en (scan_en),
    .ren     (rfb_ren[5]),
    .raddr   (rfb_raddr[5]),
    .rdata   (rfb_rdata[5]),
    .wen     (rfb_wen[5]),
    .waddr   (rfb_waddr[5]),
    .wdata   (rfb_wdata[5]),
    .wmask   (rfb_wmask[5])
  );

  peacock_rf_ram u_rfb6 (
    .clk     (clk),
    .rst_n   (tile_rst_n[6]),
    .scan_en (scan_en),
    .ren     (rfb_ren[6]),
    .raddr   (rfb_raddr[6]),
    .rdata   (rfb_rdata[6]),
    .wen     (rfb_wen[6]),
    .waddr   (rfb_waddr[6]),
    .wdata   (rfb_wdata[6]),
    .wmask   (rfb_wmask[6])
  );

  peacock_rf_ram u_rfb7 (
    .clk     (clk),
    .rst_n   (tile_rst_n[7]),
    .scan_en (scan_en),
    .ren     (rfb_ren[7]),
    .raddr   (rfb_raddr[7]),
    .rdata   (rfb_rdata[7]),
    .wen     (rfb_wen[7]),
    .waddr   (rfb_waddr[7]),
    .wdata   (rfb_wdata[7]),
    .wmask   (rfb_wmask[7])
  );

  // INTERNAL RING
  // The ring runs east along the south row (tiles 0 to 3) and back west
  // along the north row (tiles 7 to 4) to the ring master.
  assign node_data[0] = master_node_data;
  assign node_frame[0] = master_node_frame;

  // TILES
  peacock_tile u_tile0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .op_valid       (tile_op_valid[0]),
    .op_first       (tile_op_first[0]),
    .op_last        (tile_op_last[0]),
    .op_lane0       (tile_op_lane0[0]),
    .op_lane1       (tile_op_lane1[0]),
    .bc_data        (bc_group[0]),
    .cmd_valid      (tile_cmd_valid[0]),
    .cmd_pass       (cmd_pass),
    .cmd_count      (cmd_count),
    .cmd_done       (tile_cmd_done[0]),
    .sum_valid      (tile_sum_valid[0]),
    .sum_g0         (tile_sum_g0[0]),
    .sum_g1         (tile_sum_g1[0]),
    .sum_g2         (tile_sum_g2[0]),
    .rfa_ren        (rfa_ren[0]),
    .rfa_raddr      (rfa_raddr[0]),
    .rfa_rdata      (rfa_rdata[0]),
    .rfa_wen        (rfa_wen[0]),
    .rfa_waddr      (rfa_waddr[0]),
    .rfa_wdata      (rfa_wdata[0]),
    .rfa_wmask      (rfa_wmask[0]),
    .rfb_ren        (rfb_ren[0]),
    .rfb_raddr      (rfb_raddr[0]),
    .rfb_rdata      (rfb_rdata[0]),
    .rfb_wen        (rfb_wen[0]),
    .rfb_waddr      (rfb_waddr[0]),
    .rfb_wdata      (rfb_wdata[0]),
    .rfb_wmask      (rfb_wmask[0]),
    .node_id        (3'd0),
    .node_in_data   (node_data[0]),
    .node_in_frame  (node_frame[0]),
    .node_out_data  (node_data[1]),
    .node_out_frame (node_frame[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:0]),
    .scan_out       (scan_out[9:0])
  );

  peacock_tile u_tile1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .op_valid       (tile_op_valid[1]),
    .op_first       (tile_op_first[1]),
    .op_last        (tile_op_last[1]),
    .op_lane0       (tile_op_lane0[1]),
    .op_lane1       (tile_op_lane1[1]),
    .bc_data        (bc_group[0]),
    .cmd_valid      (tile_cmd_valid[1]),
    .cmd_pass       (cmd_pass),
    .cmd_count      (cmd_count),
    .cmd_done       (tile_cmd_done[1]),
    .sum_valid      (tile_sum_valid[1]),
    .sum_g0         (tile_sum_g0[1]),
    .sum_g1         (tile_sum_g1[1]),
    .sum_g2         (tile_sum_g2[1]),
    .rfa_ren        (rfa_ren[1]),
    .rfa_raddr      (rfa_raddr[1]),
    .rfa_rdata      (rfa_rdata[1]),
    .rfa_wen        (rfa_wen[1]),
    .rfa_waddr      (rfa_waddr[1]),
    .rfa_wdata      (rfa_wdata[1]),
    .rfa_wmask      (rfa_wmask[1]),
    .rfb_ren        (rfb_ren[1]),
    .rfb_raddr      (rfb_raddr[1]),
    .rfb_rdata      (rfb_rdata[1]),
    .rfb_wen        (rfb_wen[1]),
    .rfb_waddr      (rfb_waddr[1]),
    .rfb_wdata      (rfb_wdata[1]),
    .rfb_wmask      (rfb_wmask[1]),
    .node_id        (3'd1),
    .node_in_data   (node_data[1]),
    .node_in_frame  (node_frame[1]),
    .node_out_data  (node_data[2]),
    .node_out_frame (node_frame[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:10]),
    .scan_out       (scan_out[19:10])
  );

  peacock_tile u_tile2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .op_valid       (tile_op_valid[2]),
    .op_first       (tile_op_first[2]),
    .op_last        (tile_op_last[2]),
    .op_lane0       (tile_op_lane0[2]),
    .op_lane1       (tile_op_lane1[2]),
    .bc_data        (bc_group[1]),
    .cmd_valid      (tile_cmd_valid[2]),
    .cmd_pass       (cmd_pass),
    .cmd_count      (cmd_count),
    .cmd_done       (tile_cmd_done[2]),
    .sum_valid      (tile_sum_valid[2]),
    .sum_g0         (tile_sum_g0[2]),
    .sum_g1         (tile_sum_g1[2]),
    .sum_g2         (tile_sum_g2[2]),
    .rfa_ren        (rfa_ren[2]),
    .rfa_raddr      (rfa_raddr[2]),
    .rfa_rdata      (rfa_rdata[2]),
    .rfa_wen        (rfa_wen[2]),
    .rfa_waddr      (rfa_waddr[2]),
    .rfa_wdata      (rfa_wdata[2]),
    .rfa_wmask      (rfa_wmask[2]),
    .rfb_ren        (rfb_ren[2]),
    .rfb_raddr      (rfb_raddr[2]),
    .rfb_rdata      (rfb_rdata[2]),
    .rfb_wen        (rfb_wen[2]),
    .rfb_waddr      (rfb_waddr[2]),
    .rfb_wdata      (rfb_wdata[2]),
    .rfb_wmask      (rfb_wmask[2]),
    .node_id        (3'd2),
    .node_in_data   (node_data[2]),
    .node_in_frame  (node_frame[2]),
    .node_out_data  (node_data[3]),
    .node_out_frame (node_frame[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[29:20]),
    .scan_out       (scan_out[29:20])
  );

  peacock_tile u_tile3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .op_valid       (tile_op_valid[3]),
    .op_first       (tile_op_first[3]),
    .op_last        (tile_op_last[3]),
    .op_lane0       (tile_op_lane0[3]),
    .op_lane1       (tile_op_lane1[3]),
    .bc_data        (bc_group[1]),
    .cmd_valid      (tile_cmd_valid[3]),
    .cmd_pass       (cmd_pass),
    .cmd_count      (cmd_count),
    .cmd_done       (tile_cmd_done[3]),
    .sum_valid      (tile_sum_valid[3]),
    .sum_g0         (tile_sum_g0[3]),
    .sum_g1         (tile_sum_g1[3]),
    .sum_g2         (tile_sum_g2[3]),
    .rfa_ren        (rfa_ren[3]),
    .rfa_raddr      (rfa_raddr[3]),
    .rfa_rdata      (rfa_rdata[3]),
    .rfa_wen        (rfa_wen[3]),
    .rfa_waddr      (rfa_waddr[3]),
    .rfa_wdata      (rfa_wdata[3]),
    .rfa_wmask      (rfa_wmask[3]),
    .rfb_ren        (rfb_ren[3]),
    .rfb_raddr      (rfb_raddr[3]),
    .rfb_rdata      (rfb_rdata[3]),
    .rfb_wen        (rfb_wen[3]),
    .rfb_waddr      (rfb_waddr[3]),
    .rfb_wdata      (rfb_wdata[3]),
    .rfb_wmask      (rfb_wmask[3]),
    .node_id        (3'd3),
    .node_in_data   (node_data[3]),
    .node_in_frame  (node_frame[3]),
    .node_out_data  (node_data[4]),
    .node_out_frame (node_frame[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:30]),
    .scan_out       (scan_out[39:30])
  );

  peacock_tile u_tile4 (
    .clk            (clk),
    .rst_n          (tile_rst_n[4]),
    .op_valid       (tile_op_valid[4]),
    .op_first       (tile_op_first[4]),
    .op_last        (tile_op_last[4]),
    .op_lane0       (tile_op_lane0[4]),
    .op_lane1       (tile_op_lane1[4]),
    .bc_data        (bc_group[2]),
    .cmd_valid      (tile_cmd_valid[4]),
    .cmd_pass       (cmd_pass),
    .cmd_count      (cmd_count),
    .cmd_done       (tile_cmd_done[4]),
    .sum_valid      (tile_sum_valid[4]),
    .sum_g0         (tile_sum_g0[4]),
    .sum_g1         (tile_sum_g1[4]),
    .sum_g2         (tile_sum_g2[4]),
    .rfa_ren        (rfa_ren[4]),
    .rfa_raddr      (rfa_raddr[4]),
    .rfa_rdata      (rfa_rdata[4]),
    .rfa_wen        (rfa_wen[4]),
    .rfa_waddr      (rfa_waddr[4]),
    .rfa_wdata      (rfa_wdata[4]),
    .rfa_wmask      (rfa_wmask[4]),
    .rfb_ren        (rfb_ren[4]),
    .rfb_raddr      (rfb_raddr[4]),
    .rfb_rdata      (rfb_rdata[4]),
    .rfb_wen        (rfb_wen[4]),
    .rfb_waddr      (rfb_waddr[4]),
    .rfb_wdata      (rfb_wdata[4]),
    .rfb_wmask      (rfb_wmask[4]),
    .node_id        (3'd4),
    .node_in_data   (node_data[7]),
    .node_in_frame  (node_frame[7]),
    .node_out_data  (node_data[8]),
    .node_out_frame (node_frame[8]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[49:40]),
    .scan_out       (scan_out[49:40])
  );

  peacock_tile u_tile5 (
    .clk            (clk),
    .rst_n          (tile_rst_n[5]),
    .op_valid       (tile_op_valid[5]),
    .op_first       (tile_op_first[5]),
    .op_last        (tile_op_last[5]),
    .op_lane0       (tile_op_lane0[5]),
    .op_lane1       (tile_op_lane1[5]),
    .bc_data        (bc_group[2]),
    .cmd_valid      (tile_cmd_valid[5]),
    .cmd_pass       (cmd_pass),
    .cmd_count      (cmd_count),
    .cmd_done       (tile_cmd_done[5]),
    .sum_valid      (tile_sum_valid[5]),
    .sum_g0         (tile_sum_g0[5]),
    .sum_g1         (tile_sum_g1[5]),
    .sum_g2         (tile_sum_g2[5]),
    .rfa_ren        (rfa_ren[5]),
    .rfa_raddr      (rfa_raddr[5]),
    .rfa_rdata      (rfa_rdata[5]),
    .rfa_wen        (rfa_wen[5]),
    .rfa_waddr      (rfa_waddr[5]),
    .rfa_wdata      (rfa_wdata[5]),
    .rfa_wmask      (rfa_wmask[5]),
    .rfb_ren        (rfb_ren[5]),
    .rfb_raddr      (rfb_raddr[5]),
    .rfb_rdata      (rfb_rdata[5]),
    .rfb_wen        (rfb_wen[5]),
    .rfb_waddr      (rfb_waddr[5]),
    .rfb_wdata      (rfb_wdata[5]),
    .rfb_wmask      (rfb_wmask[5]),
    .node_id        (3'd5),
    .node_in_data   (node_data[6]),
    .node_in_frame  (node_frame[6]),
    .node_out_data  (node_data[7]),
    .node_out_frame (node_frame[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[59:50]),
    .scan_out       (scan_out[59:50])
  );

  peacock_tile u_tile6 (
    .clk            (clk),
    .rst_n          (tile_rst_n[6]),
    .op_valid       (tile_op_valid[6]),
    .op_first       (tile_op_first[6]),
    .op_last        (tile_op_last[6]),
    .op_lane0       (tile_op_lane0[6]),
    .op_lane1       (tile_op_lane1[6]),
    .bc_data        (bc_group[3]),
    .cmd_valid      (tile_cmd_valid[6]),
    .cmd_pass       (cmd_pass),
    .cmd_count      (cmd_count),
    .cmd_done       (tile_cmd_done[6]),
    .sum_valid      (tile_sum_valid[6]),
    .sum_g0         (tile_sum_g0[6]),
    .sum_g1         (tile_sum_g1[6]),
    .sum_g2         (tile_sum_g2[6]),
    .rfa_ren        (rfa_ren[6]),
    .rfa_raddr      (rfa_raddr[6]),
    .rfa_rdata      (rfa_rdata[6]),
    .rfa_wen        (rfa_wen[6]),
    .rfa_waddr      (rfa_waddr[6]),
    .rfa_wdata      (rfa_wdata[6]),
    .rfa_wmask      (rfa_wmask[6]),
    .rfb_ren        (rfb_ren[6]),
    .rfb_raddr      (rfb_raddr[6]),
    .rfb_rdata      (rfb_rdata[6]),
    .rfb_wen        (rfb_wen[6]),
    .rfb_waddr      (rfb_waddr[6]),
    .rfb_wdata      (rfb_wdata[6]),
    .rfb_wmask      (rfb_wmask[6]),
    .node_id        (3'd6),
    .node_in_data   (node_data[5]),
    .node_in_frame  (node_frame[5]),
    .node_out_data  (node_data[6]),
    .node_out_frame (node_frame[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[69:60]),
    .scan_out       (scan_out[69:60])
  );

  peacock_tile u_tile7 (
    .clk            (clk),
    .rst_n          (tile_rst_n[7]),
    .op_valid       (tile_op_valid[7]),
    .op_first       (tile_op_first[7]),
    .op_last        (tile_op_last[7]),
    .op_lane0       (tile_op_lane0[7]),
    .op_lane1       (tile_op_lane1[7]),
    .bc_data        (bc_group[3]),
    .cmd_valid      (tile_cmd_valid[7]),
    .cmd_pass       (cmd_pass),
    .cmd_count      (cmd_count),
    .cmd_done       (tile_cmd_done[7]),
    .sum_valid      (tile_sum_valid[7]),
    .sum_g0         (tile_sum_g0[7]),
    .sum_g1         (tile_sum_g1[7]),
    .sum_g2         (tile_sum_g2[7]),
    .rfa_ren        (rfa_ren[7]),
    .rfa_raddr      (rfa_raddr[7]),
    .rfa_rdata      (rfa_rdata[7]),
    .rfa_wen        (rfa_wen[7]),
    .rfa_waddr      (rfa_waddr[7]),
    .rfa_wdata      (rfa_wdata[7]),
    .rfa_wmask      (rfa_wmask[7]),
    .rfb_ren        (rfb_ren[7]),
    .rfb_raddr      (rfb_raddr[7]),
    .rfb_rdata      (rfb_rdata[7]),
    .rfb_wen        (rfb_wen[7]),
    .rfb_waddr      (rfb_waddr[7]),
    .rfb_wdata      (rfb_wdata[7]),
    .rfb_wmask      (rfb_wmask[7]),
    .node_id        (3'd7),
    .node_in_data   (node_data[4]),
    .node_in_frame  (node_frame[4]),
    .node_out_data  (node_data[5]),
    .node_out_frame (node_frame[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[79:70]),
    .scan_out       (scan_out[79:70])
  );

  // Chains 80 to 96 of the engine's own flops are stitched after placement.
  assign scan_out[96:80] = 17'd0;

`ifndef SYNTHESIS
  // ROUND LATENCY
  // Cycles from the last accumulator or bound-register update of a tile to
  // the rise of round_valid, nine at most. Each tile asserts that its sums
  // follow that update within TILE_SUM_CYCLES, and the part from the last
  // sum_valid to round_valid is measured here in every round.
  localparam int ROUND_LATENCY_LIMIT = 9;
  localparam int TILE_SUM_CYCLES = 3;

  int sum_age = 0;
  int round_latency;
  int round_latency_largest = 0;
  logic round_valid_before = 1'b0;

  always @(posedge clk) begin
    sum_age <= (|tile_sum_valid) ? 1 : sum_age + 1;
    round_valid_before <= round_valid;
    round_latency = TILE_SUM_CYCLES + sum_age;
    if (reset_sync_n === 1'b1 && round_valid === 1'b1 && round_valid_before !== 1'b1) begin
      round_latency_bound : assert (round_latency <= ROUND_LATENCY_LIMIT) begin
        if (round_latency > round_latency_largest) begin
          round_latency_largest = round_latency;
          $display("round latency %0d cycles (%0d from the tiles' sums), the largest so far",
                   round_latency_largest, sum_age);
        end
      end else begin
        $error("round word %0d cycles after the last accumulator update, more than %0d",
               round_latency, ROUND_LATENCY_LIMIT);
      end
    end
  end
`endif

endmodule
