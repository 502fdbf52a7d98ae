// Sets the MULTIPLIERS parameter of the tile that the tile's testbench builds.
// The plan allows 2 to 4 multipliers and the tile is built with 4; the make
// target tile-multipliers elaborates this module as a second top beside the
// tile's testbench, with VALUE given on the command line, so the same bench
// runs on the tile set to each other value. The line it prints shows the value
// that reached the tile, since the bench's own RESULT lines name a fixed 4.
module tile_multipliers;
  parameter int VALUE = 4;
  defparam peacock_tile_tb.dut.MULTIPLIERS = VALUE;
  initial $display("tile_multipliers: the tile is built with MULTIPLIERS = %0d", peacock_tile_tb.dut.MULTIPLIERS);
endmodule
