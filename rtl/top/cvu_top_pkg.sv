// Latencies of the tile and the pipeline depths of the top that follow from them
package cvu_top_pkg;

  import cvu_pkg::*;

  // Tile latencies in clk cycles, at its pins
  // snap_req to snap_valid
  localparam int TileSnapLatency = 5;
  // ctl_clear until a sweep or snapshot read may follow; the tile's last clear
  // write lands 131 cycles after ctl_clear, and we keep a few cycles spare
  localparam int TileClearCycles = 136;
  // bc_last of word 31 to the earliest ctl_sweep that sweeps that bank
  localparam int TileFillToSweep = 2;

  // Strip layout
  localparam int Columns = Tiles / 2;
  localparam int RequestWestStages = 2;
  // The entry register at the east end and the scaler's three stages
  localparam int ScalerStages = 4;

  // A row chain carries either a snapshot beat or a tile's three sums, never
  // both at once, packed as {trace, off, dev}
  localparam int ChainBits = 2 * SumBits + TraceBits;

  // Cycles from a read request leaving the generator to its beat being written
  // into the FIFO: the westward stages, c + 1 column registers out to tile c
  // and 4 - c back, the tile, the scaler and the FIFO write. The sum does not
  // depend on c.
  localparam int SnapRoundTrip = RequestWestStages + Columns + 1 + TileSnapLatency + ScalerStages + 1;

  // A credit is free again one cycle after its beat leaves the FIFO and can be
  // spent one cycle later, so full rate needs two credits beyond the round trip
  localparam int EgressDepth = SnapRoundTrip + 2;

  // tick_filled to the bank counting as ready, so that ctl_sweep reaches the
  // tiles of the last column TileFillToSweep cycles after bc_last
  localparam int FillDelay = TileFillToSweep + 1;

endpackage
