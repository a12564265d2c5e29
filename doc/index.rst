Lugenda-CST
===========

Lugenda-CST is the 192-channel signal-synthesis block of a GNSS constellation
simulator. Eight identical tiles, each with three engines of eight channel
slots, generate the satellite channels. The top adds the eight tile sums,
applies the output gain and delivers one 16-bit I/Q sample every 8 core
cycles (140.625 MS/s) at 1.125 GHz, with parameters, codes and status on an
AXI4-Lite slave at half the core clock. The block is closed in ASAP7 as one
tile, hardened once and placed eight times, and a top.

Two products share the RTL. Release 1.0 has three engines a tile (192
channels, 120 SRAMs). The derivative has two (128 channels, 80 SRAMs), with
its own tile cell, ``lugenda_tile_e2``, and is closed at 10 ps of hold
uncertainty and a 100 ps transition limit from the start.

.. toctree::
   :maxdepth: 2

   plan
   interface
   constraints
   integration
   handoff
   design_review
   verification
