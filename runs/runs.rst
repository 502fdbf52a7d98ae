Runs
====

One row for each run. WNS and TNS are setup figures at the slow corner, hold
is the worst hold slack at the fast corner, and area is the cell area. A
dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - be204dc
     - tile, M = 2, 3, 4
     - synthesis
     - -21.8, -8.2, -26.5
     - -186.7 (M = 2)
     - \-
     - \-
     - \-
     - 2,118, 2,441, 2,760
     - synth-1.rst
   * - synth-1
     - 56a2cae
     - engine, own logic
     - synthesis
     - -82.5
     - \-
     - \-
     - \-
     - \-
     - 3,322
     - synth-1.rst
