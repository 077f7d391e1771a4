Closure of release 2.0
======================

This is the layout of 2.0 with every step of its flow on the outline fixed
at the RTL freeze: the gated RTL, the spare cells, the power recovery
sizing with hold repair at every corner, the bands derived from the kit's
rules, and a 2912 um die. It is the layout that CI builds from main, and no
whole sign-off run has been made on it yet.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 6 48 12 34

   * - Step
     - Command
     - Commit
     - Result
   * - 1
     - ``make fill THREADS=8`` at 27a4304, in a build folder of its own
     - 27a4304
     - 0 router violations; routed sign-off groups found one setup miss
       (below)
   * - 2
     - the same after the stitching change
     - 34bec8a
     - 0 router violations, 0 unrouted nets, 0 antenna violations
   * - 3
     - ``signoff run signoff/bpm_top.toml --only placement,macros,grid,
       routing,slack,constrained,sdc,clocks,electrical,goals -j 4``
     - 34bec8a
     - all pass but clocks (port skew in shift) and goals (the bench
       figure needs the testbench run); slack passes every item
   * - 4
     - ``make gate-test-enable capture-hold scan-flush equiv-layout check
       pad-table-check clock-report hold-report gate-clocks
       gating-report``
     - 34bec8a
     - all pass
   * - 5
     - ``signoff run ... --only power,ir`` (trains, typical), the same on
       copies of the configuration at the slow and fast corners (on the
       layout of step 1), and on one without the window (whole run)
     - 34bec8a
     - see Power

The setup miss of step 1 was a scan path::

   fail setup/func/slow_1p08V_125C: -0.88778 ns (at least 0), scan_lockup_15_2/Q to
     u_output.out_data[0]$_DFFE_PN0P_/SCD

Once the engine gates no longer named trees of their own, the stitcher's
west-to-east order put the ring_clk tree right before the out_clk tree,
and chain 15 stepped from a ring_clk lockup latch into the output
registers. Func mode times that path from ring_clk to out_clk_int, between
which no functional path runs and no bound is set. The output registers are
now ordered with the core_clk tree, among whose flops they lie, and the
lockup latches still go wherever the tree changes: 90 latches instead of 21,
all between trees.

Figures
-------

.. list-table:: Timing, extracted parasitics (sign-off slack)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.299
     - +0.256
     - +0.122
     - +0.046
   * - shift
     - +0.482
     - +0.256
     - +0.122
     - +0.046

.. list-table:: Clocks and buffers (own reports, extracted parasitics, slow corner)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - core_clk skew, rising edge
     - 0.550 ns (limit 0.6)
   * - core_clk insertion, most
     - 3.314 ns, falling edge (limit 3.5)
   * - bank gates, subtree delay
     - 0.332 to 0.665 ns over 12,014 sinks
   * - engine gates, subtree delay
     - 0.657 to 1.221 ns over 6,591 sinks
   * - gating checks, worst setup / hold
     - +0.890 ns (func, slow) / +0.308 ns (func, fast)
   * - hold buffers
     - 1,843, 0.92% of the cell area
   * - power recovery
     - 2,124 cells resized, 4,756 um2 (0.18%) less

The sizing found less to recover than on the baseline, because the
gated design's spare setup margin lies mostly on paths that stay under 5%
of the period, and the hold repair at three corners added hold buffers
(1,843 against 1,338).

The port skew of core_clk in shift failed at 34bec8a:
``port_skew/shift/slow_1p08V_125C/core_clk: 1.4634 ns (at most 1.2),
u_ring.request_data[14]$_DFFE_PN0P_/CLK at 1.022, mean 2.486``. The
baseline fails the same way (1.444 ns, run record Spare Cells), so it
comes from the fresh layout and not from 2.0's changes. In shift the ring
and ADC trees hang on the core_clk pad through their test muxes, while the
core registers see the clock about 2.5 ns after it. It stood in
signoff/pending until the taps below.

Power
-----

.. list-table:: Power over the back-to-back trains (sign-off power) against the baseline
   :header-rows: 1

   * - Part
     - Baseline, typical (mW)
     - 2.0, typical (mW)
     - 2.0, slow (mW)
     - 2.0, fast (mW)
   * - clock trees
     - 47.15
     - 32.29
     - 25.95
     - 39.81
   * - registers
     - 123.69
     - 67.41
     - 56.06
     - 81.33
   * - combinational logic
     - 26.03
     - 23.75
     - 19.49
     - 29.00
   * - SRAMs
     - 39.36
     - 39.36
     - 33.32
     - 47.75
   * - pads
     - 22.32
     - 22.33
     - 18.33
     - 26.87
   * - leakage
     - 0.03
     - 0.03
     - 0.15
     - 0.07
   * - total
     - 258.55
     - 185.14
     - 153.15
     - 224.76

Over the whole run at the typical corner 2.0 draws 50.39 mW against the
baseline's 67.15 mW: registers 17.53 (35.14), clock trees 16.03 (14.90),
logic 3.30 (3.58), SRAMs 3.55 and pads 9.99. The clock trees draw 1.1 mW
more than in the baseline over the whole run, because the bank gates take
the engines' free-running clock, which runs while an idle engine's own gate
is shut. The table expected 14.8 mW of saving over the whole run, and 16.8
mW were measured.

The slow and fast columns come from the layout of step 1, which differs
from the final one only in the order of the scan chains. Static IR drop
over the trains at the typical corner is 1.248% (15.0 mV) at worst,
against 1.633% for release 1.2, since the grid carries less current.

Against the per-bank analysis (Design Review, row R35), the gates save
73.4 mW where the table expected 49.3 mW. The clock trees lose 14.9 mW, in
line with the leaf share of the table, but the registers lose 56.3 mW
where the table counted only the clock-pin energy of a holding flop
(0.0211 pJ at a 0.1 ns slew) and neglected the multiplexers. Why the
registers lose so much more was not analysed. The goal of 210 mW stays as
the analysis set it.

Test-clock taps
---------------

At 0bf215c each test clock mux takes core_clk from the ungated core_clk
tree net that brings its registers nearest to the core mean in shift
(Design Specification, section Test clocks in shift). The layout was built
again from the floorplan, since the settings changed, and the sign-off
clocks and slack groups then passed every item; the pending row went::

   fail pending/port_skew/shift/slow_1p08V_125C/core_clk: nothing fails under the pending row

Every own check passed on this layout as well (``make gate-test-enable
capture-hold scan-flush equiv-layout check pad-table-check clock-report
hold-report gate-clocks gating-report``).

.. list-table:: The layout of 0bf215c against that of 34bec8a
   :header-rows: 1

   * - Figure
     - 34bec8a
     - 0bf215c
   * - setup func / shift, slow (ns)
     - +0.299 / +0.482
     - +0.328 / +0.737
   * - hold func, slow / typ / fast (ns)
     - +0.256 / +0.122 / +0.046
     - +0.282 / +0.155 / +0.064
   * - hold shift, slow / typ / fast (ns)
     - +0.256 / +0.122 / +0.046
     - +0.210 / +0.116 / +0.059
   * - core_clk skew, insertion (ns)
     - 0.550, 3.314
     - 0.535, 3.303
   * - hold buffers
     - 1,843 (0.92%)
     - 1,450 (0.73%)
   * - standard cells (um2)
     - 2,581,136
     - 2,571,226
   * - bank gate subtrees (ns)
     - 0.332 to 0.665
     - 0.332 to 0.660
   * - gating checks, worst setup / hold (ns)
     - +0.890 / +0.308
     - +1.173 / +0.282
   * - power over the trains, typical (mW)
     - 185.14
     - 184.91
   * - static IR drop, worst rail
     - 1.248%
     - 1.249%
   * - power recovery, cells resized and area saved
     - 2,124, 4,756 um2 (0.18%)
     - 2,861, 6,283 um2 (0.24%)
   * - power recovery, vectorless power at the typical corner
     - not noted
     - 376.24 to 375.41 mW
   * - SRAM clock leads at the tree stage (placement estimates)
     - not noted
     - 0.201 to 0.324 ns (aim 0.2 to 0.4)

With the ADC trees later in shift, the scan paths between the ADC and
core_clk trees need fewer hold buffers (1,450 against 1,843).

Whole sign-off run
------------------

``make signoff THREADS=8 SIGNOFF_CORES=8`` ran on the CI clone of fd3c286
after its CI had built the GDS and the views there (not at the release
bars, and not from an empty build). The rtl group ended in ERROR::

   error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
     read_verilog: yosys exited with 1: rtl/pad_supply.sv:3: ERROR: syntax error

The command's RTL reader turns an array whose rows several bank gates
write, each row on its own gated clock, into a memory cell, and cannot map
it; its plain-Verilog fallback cannot read the SystemVerilog wrappers. In
1.2 each such array was written from one clock and read as registers. The
same cause keeps the mutant proofs from setting aside the one survivor. The
group stands in signoff/pending with a "tool:" reason, and ``make equiv``
(the synthesized netlist proved equal to the RTL) stands in. Storing each
gated row as a register of its own would remove the construct.

.. code-block:: text

   PASS lock, rebuilt, design, size, structure, placement, equiv, antenna, grid,
        crossings, bench, parasitics, electrical, slack, corners, coverage, power,
        macros, exceptions, constrained, clocks, sdc, ir, routing
   PASS lvs          26 of 26 items passed
   PASS gatesim      24 of 24 items passed
   PASS mutants      3 of 3 items passed (survivor 19, as above)
   N/A  frozen       the configuration freezes nothing
   ERROR rtl         0 of 1 items passed
   drc          not ended when the run was stopped, 80 minutes in: the back-end file
                held 1,014 items (the kit's IO cells held 1,014 Pad.fR markers in 1.x,
                not counted), the wells file 1,032, front-end, density and four
                extra decks none; two extra decks were still running

The run was stopped with the session before the drc group ended, so DRC of
the new outline, whose bond pads stand 10 um nearer the seal ring, is not
judged yet. The items in the back-end and wells files were not read.
