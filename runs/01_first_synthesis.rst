First synthesis and the choice of LANES
=======================================

The first full-chip synthesis ran on the RTL of commit 2e89a19 with the
project's synthesis script at the slow corner (1.08 V, 125 C), once with
the planned LANES = 7 and once with LANES = 3. Cell counts are logic
cells, registers included, with buffers and ties counted apart, as the
plan counts them (``cells_by_unit.rpt`` of each run).

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
     - Buffers
     - Registers
     - Cells of one engine
     - Area (um2, with macros and pads)
     - Worst slack (ns)
   * - 7
     - 211,653
     - 12,273
     - 29,045
     - 49,533
     - 5,121,911
     - -1.49
   * - 3
     - 141,430
     - 7,860
     - 19,765
     - 31,979
     - 4,059,921
     - -1.24

Slack here is synthesis's own figure, with ideal clocks and wires by
fan-out, before any repair.

Each lane costs about 4,400 cells an engine, so the four engines move the
total by about 17,600 cells a lane. LANES = 3, the lowest legal value, is
the nearest to the planned 97,000 cells, and it became the default in
commit 6c8114a. The chip is still about 45% above the plan's estimate.
The engine is the reason: the plan expected 21,000 cells for an engine
at seven lanes, and ours has 32,000 at three. Its share at seven lanes
was about 10,900 cells for the prediction line, 10,500 for the LMS store,
9,000 for the lane multipliers and 7,400 for the matched filter. The LMS
store and the line are the places to look for area at the next RTL step.
