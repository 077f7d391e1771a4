Early SRAM clocks and placement density
=======================================

The whole sign-off run on the fixed fill passed with its worst setup path in
result SRAM bank 1's read (``A_DOUT[35]`` to ``u_results.read_hold[1][35]``,
+0.234 ns, func, slow). Bank 1's clock pin led its read registers by only
0.074 ns, against the 0.25 ns that the clock stage aims at. This record
covers the cause and the fix in the clock-tree script, and the measurement
of placement density across the core that was asked for at the same time.
The layout after the fix is the one signed off in the release run (run
record Release 1.0).

Early SRAM clocks
-----------------

The clock stage moves each SRAM read clock pin up its tree until it sees the
clock about 0.25 ns ahead of the earliest of its read registers. It chose
the net from estimated delays: the arrival at the net's driver, less
0.15 ns for each tap buffer of its own. Three things made bank 1 miss:

- A tap buffer with its wire to the SRAM pin came out 0.23 ns slow, not
  0.15 ns. Trying bank 1's nets one by one in place showed this (net
  ``clknet_9_10_0`` with one buffer gave a lead of 0.141 ns, predicted
  0.222 ns).
- The second pass, meant to mend such misses, chose again from the same
  estimates, so it moved bank 1 to another net with the same error, and
  left the first tap cells behind with no load (4 such cells in the routed
  design).
- The new cells stood on the SRAM pin until the final legalization, which
  moved them away and changed the delays once more.

The fix (commits 1cb80a1 and b71e9ff) tries each of up to eight likely
nets in place: the pin is hung on it, the new cells are legalized, the
design is timed, and the net closest to the planned lead wins. A tap on a
net with a small driver also makes that net's other loads later, which
adds to the skew, so any slowdown of those loads counts against a net as
much as a miss of the lead. Three passes run, the later ones on pins more
than 0.05 ns from the plan. When a pin moves, the tap cells and the tree
buffers that drove only that pin are removed, which took out the 4 idle tap
cells and 12 idle leaf buffers of the tree builder. The stage now takes
about 3 minutes instead of under one.

.. list-table:: SRAM clock lead and worst read slack, func, slow corner, extracted parasitics
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - SRAM
     - Lead before (ns)
     - Read slack before (ns)
     - Lead after (ns)
     - Read slack after (ns)
   * - tap00
     - 0.240
     - 0.606
     - 0.233
     - 0.607
   * - tap01
     - 0.314
     - 0.632
     - 0.307
     - 0.633
   * - tap10
     - 0.280
     - 0.629
     - 0.261
     - 0.623
   * - tap11
     - 0.174
     - 0.547
     - 0.313
     - 0.672
   * - tap20
     - 0.219
     - 0.587
     - 0.215
     - 0.586
   * - tap21
     - 0.195
     - 0.561
     - 0.325
     - 0.691
   * - tap30
     - 0.189
     - 0.546
     - 0.311
     - 0.671
   * - tap31
     - 0.202
     - 0.554
     - 0.320
     - 0.660
   * - FIFO A (B_CLK)
     - 0.182
     - 0.468
     - 0.175
     - 0.465
   * - FIFO B (B_CLK)
     - 0.181
     - 0.430
     - 0.173
     - 0.424
   * - result bank 0
     - 0.315
     - 0.482
     - 0.292
     - 0.500
   * - result bank 1
     - 0.074
     - 0.234
     - 0.309
     - 0.415

Both columns come from the SRAM table of ``make clock-report`` (func,
slow). Before is the routed database of the fixed-fill run with the SPEF of
its sign-off timing; after is the release layout (commit 607df96, which
also keeps a load margin in electrical repair, see Release 1.0) with the
SPEF of ``make views``. The lead is the earliest clock arrival at the
SRAM's read registers less the arrival at its clock pin, and the read
slack that of the worst setup path that the pin launches. Core_clk skew
with the SRAM pins counted is 0.427 ns (0.449 before), and the earliest
core_clk sink is now engine 2's tap SRAM 1. Bank 1's read path, the worst
of the chip before, is now +0.397 ns in sign-off timing, and the chip's
worst setup path has moved into engine 0's LMS multiplier (+0.343 ns).

The two FIFO read clocks end at 0.17 to 0.18 ns in the extracted timing,
below the 0.2 ns that the clock stage aims at, while its placement
estimate read 0.20 to 0.21 ns. Their read slack is unchanged, +0.42 and
+0.47 ns. The clock stage times with placement estimates, so leads within
0.05 ns of the plan there can end up to 0.04 ns lower once routed.

Placement density
-----------------

``make density`` (new, with ``make doc/placement.png``) measures each
engine region, both halves of the centre column and the strip east of
FIFO B on the routed database. The regions are read from the floorplan
database, since placement removes them once the engines are legal.

.. code-block:: text

   area              free   cells density   hold  clock  worst  route   hot
                      mm2     mm2       %  count  count  count   use%     %
   engine 0         0.782   0.585    74.8    173    665     18   44.4  1.01
   engine 1         0.765   0.582    76.0    153    634     17   43.2  0.74
   engine 2         0.779   0.585    75.1    146    798      3   44.3  0.96
   engine 3         0.777   0.584    75.2    164    707      2   43.8  0.64
   column north     0.434   0.141    32.6     10    222      0   29.5  0.07
   column south     0.502   0.149    29.7    236    261     27   31.2  0.90
     east of FIFO B 0.273   0.031    11.3     68     65     26   23.6  0.00
   rest of core     0.174   0.070    40.2    278    166     33   39.5  6.16
   core             4.213   2.696    64.0   1160   3453    100   40.7  1.08

(Excerpt of ``build/reports/density.txt`` on the release layout. Worst
counts the 100 worst func setup endpoints at the slow corner on
global-route parasitics, by the area that holds their register; hot is the
share of Metal2 to Metal5 gcells at 90% of capacity or more.)

The engine quadrants run at 74.8 to 76.0% and the column halves at 30 to
33%, so the first half of the condition for moving units into the column
holds. The second does not. The chip's worst setup paths are in engine 0's
LMS multiplier (+0.343 ns in sign-off timing, from the cycle counter through
the operand select), but the engines hold only 40 of the 100 worst
endpoints on 87% of the cell area; the other 60 are SRAM read registers in
the rest of the core and FIFO B's reader east of FIFO B. The engines hold
55% of the hold buffers. No gcell overflows, and the hot gcells stand
beside the SRAMs (6.2%) rather than in the engines (at most 1.0%).

One trial was run anyway, on the layout before the clock fix and not
committed: the engine regions at density 0.70 instead of 0.75, which lets
the engines reach into the column. It was compared through detailed
routing.

.. list-table:: Engines held at 75% and at 70%, layout before the clock fix
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 75% (kept)
     - 70% (trial)
   * - engine density
     - 74.3 to 75.7%
     - 69 to 70%
   * - column north / south / east of FIFO B
     - 32.5 / 29.5 / 11.3%
     - 43.7 / 40.4 / 26.6%
   * - hold buffers
     - 1,269
     - 1,393
   * - engine route use
     - 43 to 44%
     - 41 to 43%
   * - overflow, router violations
     - 0, 0
     - 0, 0
   * - worst engine endpoint, func slow, global route
     - +0.38 ns
     - +0.37 to +0.43 ns

The trial gained no slack in the engines and cost 124 hold buffers, so the
regions stay at 75%. The outline was not changed.

What was not checked
--------------------

- The trial was one placement. Differences of a few tens of picoseconds
  between the two are within what a different placement seed would move.
- The density report assigns about 25,000 cells that the layout steps
  added without a unit in their name to a unit by tracing their driver or
  the majority of their net, so the split by unit is approximate.
