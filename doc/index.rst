Lugenda-CST
===========

Lugenda-CST is the 192-channel signal-synthesis block of a GNSS constellation
simulator. Eight identical tiles, each with three engines of eight channel
slots, generate the satellite channels. The top adds the eight tile sums,
applies the output gain and delivers one 16-bit I/Q sample every 8 core
cycles (140.625 MS/s) at 1.125 GHz, with parameters, codes and status on an
AXI4-Lite slave at half the core clock. The block is closed in ASAP7 as one
tile, hardened once and placed eight times, and a top.

.. toctree::
   :maxdepth: 2

   plan
   interface
   constraints
   integration
   handoff
   design_review
   verification
