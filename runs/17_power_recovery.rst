Power recovery after global routing
===================================

Release 2.0 sizes cells down where setup slack is left over. The step runs
in the global routing stage, after the electrical and hold repair on the
routes: cells on paths whose setup slack at the slow corner is above 5% of
the period of their clock are made smaller, and hold is then repaired at
the slow, typical and fast corners in both modes. The stage now reads all
three corners from the start, as the repair stage does. This record gives
what the step saves, how the margin is kept, and the timing after detailed
routing.

How the margin is kept
----------------------

The router's power recovery (``repair_timing -recover_power 100``) takes
one setup margin for the whole design. We want 5% of each clock's period,
which is 0.32 ns on core_clk, 0.64 ns on out_clk, 1 ns on the ADC clocks, 5
ns on ring_clk and 2 ns on the 40 ns shift clock. While the step runs, the
setup uncertainty of every clock in both modes goes from the 3% of the
constraints to 8% of its period (``setup_uncertainty`` plus
``recover_margin`` in the layout settings), so that zero slack in the
repair is the margin of each clock. Hold repair after recovery runs with
the same uncertainty, so it keeps the margin too. The constraints' own
value is put back before the reports.

In a trial with a single ``-setup_margin 0.32`` instead, recovery kept
every path above 0.32 ns but took 22 ends further under their own margin,
among them shift paths from the ADC data inputs, whose slack against the
2 ns margin fell from 1.30 ns to 1.07 ns at worst
(``u_adc_capture_a.low_half[5]``). A single figure that is tight enough
for core_clk is therefore too loose for the slower clocks.

The step keeps these cells at their size (16,886 cells):

- every cell on a path already under the margin (33 ends at the slow
  corner), with the other loads of its nets;
- the drivers and loads of the SRAM signal pins;
- the drivers of clock nets;
- the scan-enable buffer tree;
- the drivers up the set and reset trees;
- the pads and the cells on their core-side nets;
- cells already marked dont_touch (the fixed SRAM read registers and
  output registers).

The first trial kept none of these cells and gave recovery its default
moves. It took the worst func end (``u_output.out_data[0]``, scan data
pin) 8 ps further under its margin, rebuilt 1,508 cones of logic and made
89 delay cells into buffers, which hold repair then had to make up.
The reset trees and pad nets were added after the first full runs. Recovery
had taken a buffer ahead of reset pins (``load_slew32729``) from buf_4 to
buf_1, and the router then warned that its net could swing by 0.64 of the
supply when its neighbours switch (0.69 on the test_mode pad net in the run
before). With both groups kept, no such warning remains. Cells only change
within their footprint, so delay cells stay delay cells, and logic is not
rebuilt, which keeps the routed netlist as easy to prove as before.

What the step saved
-------------------

Figures are from the stage log (``build/reports/9_groute.log``), with
global-route parasitics, before recovery and after the hold repair and
incremental routing that follow it. Power is that of func at the typical
corner. Both times the router's vectorless estimate is used with the same
activity: 0.1 transitions per core_clk period and a duty of 0.5 on every
input, carried through the logic. This ranks the two layouts and does not
replace the sign-off power check with the workload activity.

.. list-table:: Power recovery, func at the typical corner for power
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Change
   * - Cells resized by recovery
     -
     - 2,831 (2,656 down, 175 up)
     -
   * - Hold buffers added after recovery
     -
     - none needed (1 cell resized)
     -
   * - Standard-cell area (um2)
     - 2,703,165.7
     - 2,696,922.3
     - -6,243.4 (-0.231%)
   * - Total power (mW)
     - 481.89
     - 480.76
     - -1.13 (-0.23%)
   * - Internal power (mW)
     - 267.60
     - 266.84
     - -0.76
   * - Switching power (mW)
     - 214.26
     - 213.88
     - -0.38
   * - Leakage power (mW)
     - 0.0346
     - 0.0344
     - -0.0002
   * - Ends under the margin, slow corner
     - 33
     - 33
     - none new or worse by over 1 ps

The lines that gave them::

   global_route: routed    power func_typ 481.89 mW (internal 267.60, switching 214.26, leakage 0.0346)
   global_route: 16886 cells kept from recovery, 359 of them on or beside 33 ends under the margin
   global_route: recovery resized 2831 cells (0 of them kept), cell area 2703165.7 to 2696920.5 um2 (-6245.2 um2, -0.231%)
   global_route: 33 ends under the margin before recovery, 33 after, 0 of them new or worse by over 1 ps
   global_route: recovered power func_typ 480.76 mW (internal 266.84, switching 213.88, leakage 0.0344)
   global_route: recovery and hold repair, cell area 2703165.7 to 2696922.3 um2 (-6243.4 um2, -0.231%)

The saving is small, because most of the power is in the clock trees, the
registers and the SRAMs, which keep their size. In the trials most resized
cells were buffers and inverters that went from drive 2 to drive 1, and
220 to 240 scan flops went from sdfrbpq_2 to sdfrbpq_1. Recovery also made
175 cells larger, which its options do not rule out. None of them is a
kept cell.

The worst slack of every mode and corner is the same before and after,
because the worst setup paths are among those kept and hold repair found
nothing to mend:

.. list-table:: Worst slack on the global routes (ns)
   :header-rows: 1

   * - Scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - 0.260
     - 0.260
     - 0.314
     - 0.314
   * - func, typical
     - 1.239
     - 1.239
     - 0.182
     - 0.182
   * - func, fast
     - 1.628
     - 1.628
     - 0.102
     - 0.102
   * - shift, slow
     - 0.270
     - 0.270
     - 0.314
     - 0.314
   * - shift, typical
     - 1.246
     - 1.246
     - 0.182
     - 0.182
   * - shift, fast
     - 1.775
     - 1.775
     - 0.102
     - 0.102

Against the previous flow
-------------------------

Reading all three corners also changes the repair before recovery. The
electrical repair added 1,006 buffers (987 before) and hold repair 228 hold
buffers (243 before), now padding hold at the fast corner to the 0.1 ns
margin, where it had stood at 0.077 ns. That cost setup: the worst shift
path at the slow corner went from 0.993 ns to 0.270 ns, and the worst func
path from 0.368 ns to 0.260 ns. Both are still positive, but the func path
is now under its 0.32 ns margin before recovery starts, and recovery leaves
such paths alone. Measured the same way on the database of the previous
flow (2,702,641.3 um2 and 481.53 mW), the stage now ends with 5,719 um2
(0.21%) less cell area and 0.77 mW less power.

After detailed routing
----------------------

``make route`` ended with 0 router violations, 0 unrouted nets and 0
antenna violations. ``make routed-signoff`` passed (placement, macros,
grid, routing, slack, constrained and sdc, 7 groups). Its slack group
times the routed layout with extracted parasitics, and gives these worst
slacks (``build/signoff/routed/timing/MODE/CORNER/sta.tsv``):

.. list-table:: Worst slack after detailed routing, sign-off timing (ns)
   :header-rows: 1

   * - Scene
     - Setup
     - Hold
   * - func, slow
     - 0.301
     - 0.302
   * - func, typical
     - 1.258
     - 0.144
   * - func, fast
     - 1.645
     - 0.038
   * - shift, slow
     - 0.315
     - 0.302
   * - shift, typical
     - 1.280
     - 0.144
   * - shift, fast
     - 1.805
     - 0.038

::

   figures: ... cell_area_um2=2.697e+06 ... setup_slack_ns=0.30056 hold_slack_ns=0.038308 timed_endpoints=83226

Every slack is positive. At the slow corner 5 func ends are under 0.32 ns
(multiplier and update registers of the engines, 0.301 to 0.314 ns), and
31 shift ends are under 2 ns, all from the ADC data inputs into the ADC
capture registers. The worst hold is at the fast corner into a tap SRAM
data input (``u_engine0.u_tap_sram0.u_macro/A_DIN[10]``, 0.038 ns), where
the worst fast hold on the global routes was 0.102 ns. Release 1.0 signed
off with a worst hold of 0.031 ns.

``make hold-report HOLD_DB=build/pnr/10_route.odb`` passed at all three
corners: 1,323 hold buffers with 19,490.3 um2, which is 0.723% of the
standard-cell area against the budget of 2%.

Open points
-----------

- Power at the workload activity is not measured here. The sign-off power
  check on the integrated flow will give it.
- The margin check compares the ends under the margin before and after
  the step on global-route parasitics. It is printed, not enforced. After
  detailed routing the sign-off slacks were not matched end by end with
  the ends under the margin before recovery (33 then, at least 36 now), so
  a few ends near the margin may have crossed it with the extracted
  wires.
- The previous flow was not taken through detailed routing in this build,
  so the after-route figures have no like-for-like baseline.
- The step depends on the constraints setting the setup uncertainty of
  every clock to 3% of its period, which the layout settings repeat. A
  change to the constraints must be made in both places.
