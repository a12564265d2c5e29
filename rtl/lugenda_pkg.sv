// Shared sizes of the Lugenda-CST top and tile.
package lugenda_pkg;

  parameter int ENGINES = 3;
  parameter int SLOTS = 8;
  parameter int TILES = 8;

  // Sum widths, $clog2(1) = 0 gives 17 bits at one engine
  parameter int SLOT_SUM_WIDTH = 17;
  parameter int TSUM_WIDTH = SLOT_SUM_WIDTH + $clog2(ENGINES);
  parameter int TOP_SUM_WIDTH = TSUM_WIDTH + 3;

endpackage
