Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner in the functional mode, hold is the worst hold slack at the fast
corner, overflow is global-routing overflow and DRC the router's count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 001
     - tile, ENGINES 1 to 3
     - synthesis
     - +1 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 13,263 at 3
     - 001_first_synthesis.rst
