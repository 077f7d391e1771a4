Reset mends of release 2.0
==========================

Releases 1.0 to 1.2 share three reset faults (Design Review, rows R38 to
R40), and 2.0 mends them in its RTL: the output soft reset acts through
clear_out on out_clk_int edges, the result buffer keeps the bank in flight
through a core and an output reset together, and the trigger synchronizers
follow trig through an ADC reset. Since the RTL changed, the design was laid
out again with the flow of 2.0 and signed off again. The new layout missed
setup and the own skew target at first, which the route stage now repairs
on the extracted routes.

Function
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - the three new runs on the RTL before the mends (733ad16)
     - all fail: output_reset_window with seven bus changes 9.6 ns after
       out_clk and a buffer cut after 767 words that is never sent again,
       reset_core_output with all three buffers lost, trigger_in_reset
       with a train started from the event of the side in reset
   * - ``make bench-probes`` on the mended RTL
     - 8 of 8 pass (the three new runs take 8 to 13 s each)
   * - ``make trace-compare``
     - 20 of 20: 16 runs equal to 1.2, and in 4 only the differences that
       the accepted list names (the resets run, where the output reset now
       clears the bus one core edge later, and the three new runs, which
       fail on 1.2)
   * - ``make trace-compare-bad``
     - fails as it must, on out_clk in every run and on the accepted
       difference moved by 1 ps
   * - ``make reset-check``, ``make unit``, ``make equiv``
     - pass
   * - sign-off bench, coverage and mutants (CI at ed475a5)
     - 18 of 18; lines 98.774%, branches 96.135%; mutants 28 of 30 and 19
       of 20

The mutant draws left three survivors. The test_mode select of ADC A's
reset bypass mux stuck at 0 only delays the domain's release in capture
mode by two core_clk edges, so the ring run now pulses rst_n in capture
mode and requires equal trigger marks on both sides, which fails with the
select tied (marks A 0 and B 2). The other two cannot be told apart by any
test: an inverted address bit of a tap SRAM, as in the first pass of 2.0,
and the bank compare of the in-flight record's clear stuck at 1, since a
bank is only ever in flight alone.

Layout
------

The first layout of the mends (``make gds`` at 945adb8) routed with no
router, unrouted or antenna violation, and its global-route estimate gave
func setup +0.402 ns at the slow corner. The routed sign-off groups failed
one endpoint::

   fail setup/func/slow_1p08V_125C: -0.16428 ns (at least 0), u_engine1.slot[0]$_DFF_PN0_/Q to
     u_engine1.memory_data0[25]$_DFF_P_/D; 1 of 40741 endpoints miss, by 0.1643 ns in all

The global-route estimate gave that path +0.64 ns. Its long nets from
small gates carried far more capacitance at sign-off (u_engine1._03742_,
106 um from a nor3_1: 16 fF estimated, 34 fF at sign-off). Sign-off
extracts with the kit's nominal rules in OpenROAD and writes the slow
corner's SPEF with a capacitance unit of 1.12 pF, and every stage of the
flow estimates with the platform's nominal layer RC. The layout tool's own
extraction, handed to its timer, read 31 fF and +0.06 ns, and with
sign-off's SPEF the same timer read -0.164 ns, so the unit accounts for
the gap.

The route target now extracts the routed DEF in OpenROAD, as sign-off
does, states the slow capacitance in the SPEF, and sizes the cells on paths
under 0.1 ns of setup slack with every other cell locked, then routes
their nets again (099b152). It reproduced -0.164 ns and sized four cells
one step each. The routed sign-off groups then passed, setup +0.106 ns.

CI at ed475a5 passed 40 of 41 steps in 34 minutes and failed the clock
report::

   core_clk     rise   19850     1.940     2.553     0.614  u_results.u_bank0.u_macro/A_CLK u_train_control.event_index_q[0][10]$_DFF_PN0_/CLK
   FAIL core_clk rise: skew 0.614 ns, limit 0.600 ns

The 17 registers of a train_control bank sat 0.07 ns behind every other
core_clk register, below two buf_1 stages of the tree
(clkbuf_8_13__f__1021_, 0.331 ns into 45 fF). The same step now measures
the spread of each clock's sinks, SRAM pins included, at those
parasitics, and while it exceeds 0.55 ns sizes the slowest buf_1 or buf_2
on the latest sink's path one step, keeping a step only if the spread
shrinks (259507c). It sized that buffer to buf_2 (0.655 to 0.564 ns at the
slow capacitance), and the clock report read 0.540 ns.

.. list-table:: Layout against the closure of 2.0 (0bf215c)
   :header-rows: 1

   * - Figure
     - 0bf215c
     - 983fd6b
   * - setup func / shift, slow (ns)
     - +0.328 / +0.737
     - +0.106 / +0.643
   * - hold func slow / typ / fast (ns)
     - +0.282 / +0.155 / +0.064
     - +0.253 / +0.138 / +0.054
   * - hold shift slow / typ / fast (ns)
     - +0.210 / +0.116 / +0.059
     - +0.245 / +0.138 / +0.054
   * - core_clk skew / insertion, slow (ns)
     - 0.535 / 3.303
     - 0.540 / 3.091
   * - hold buffers
     - 1,450, 0.73%
     - 1,418, 0.72%
   * - standard cells (um2)
     - 2,571,226
     - 2,564,975 and 24,589 of spares
   * - power over the trains, typical (mW)
     - 184.91
     - 185.00

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran on
the layout of 983fd6b in a build of its own. These groups passed::

   PASS  slack        36 of 36 items passed, 465 s
   PASS  clocks       19 of 19 items passed, 757 s
   PASS  power        6 of 6 items passed, 1238 s
   PASS  ir           2 of 2 items passed, 3046 s
   PASS  lvs          26 of 26 items passed, 3649 s
   PASS  gatesim      24 of 24 items passed, 3682 s
   PASS  mutants      3 of 3 items passed, 4220 s

and rebuilt, design, size, structure, antenna, placement, equiv,
crossings, grid, parasitics, electrical, corners, bench, exceptions,
constrained, sdc, coverage, routing and macros with them. Lock found no
lock beside that build and passed in a run of its own; rtl stayed open
on its pending row, whose cause is unchanged. The drc group passed in
2 h 17 min, 0 counted markers over 863 rules of the kit's decks, the extra
ones included, and density (1,014 Pad.fR markers inside the kit's IO cells
not counted)::

   SIGNOFF OPEN bpm_top (not signed off): 28 passed; open: rtl; not applicable: lock, frozen, levels, faults, record

The figures went to runs/signoff.csv (--record). Every own check that
``make signoff`` runs after the command passed in the same build: the
floorplan and scan check, the eight runs outside the sign-off list, the
trace comparison, scan flush, the routed equivalence, the reset check, the
clock and hold reports, the clock-gate checks, the spare report, the
TopMetal2 check and the views' read-back.

Power over the trains at the typical corner is 185.00 mW (goal 210) and
static IR drop 1.25% on VDD and 1.21% on VSS. The worst setup path is the
one that the route stage sized, now at +0.106 ns, and the worst hold
+0.054 ns into engine 2's tap SRAM at the fast corner. CI on a fresh clone
of 983fd6b passed 41 of 41 steps in 30 minutes, among them the clock
report (core_clk 0.540 ns), the hold report (1,418 buffers, 0.714%), scan
flush, equivalence of the routed netlist and every gate check.

What failed or went unchecked
-----------------------------

- Power at the slow and fast corners and over the whole run was not run
  again on this layout.
- The route stage's repair sees only the slow corner. Its four sized cells
  and one clock buffer were judged for hold by the sign-off run alone.
- The mutant in the result buffer's in-flight record and the tap SRAM
  address bit survive, and the command could not prove them equal.
