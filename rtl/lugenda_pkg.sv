// Shared sizes of the Lugenda-CST top and tile.
package lugenda_pkg;

  // The engine count is a parameter of the top and the tile (ENGINES), set
  // by each product; the sum widths follow from it there.
  parameter int SLOTS = 8;
  parameter int TILES = 8;

  // Slot sum width; a tile sum adds $clog2(ENGINES) bits and the top sum 3
  parameter int SLOT_SUM_WIDTH = 17;

endpackage
