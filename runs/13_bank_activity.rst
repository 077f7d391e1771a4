Register bank activity of release 1.2
=====================================

Before any RTL of 2.0 was written, the workload run of release 1.2 was
repeated with a counter on every register bank, to decide which banks get
a clock gate and to set the power goal (Design Review, row R35). The
run is ``make bank-activity``. It builds the sources, synthesized netlist
and routed layout of 1.2 from the release's own commit and writes the
Register Bank Activity table.

What was run
------------

``make bank-activity BANK_LAYOUT=/var/cache/bpm_build/main/eco2`` at commit
6ff06ec, with the working copy's build of release 1.2, whose filled DEF
has the recorded MD5 of the release (c5379f31), in place of a new build of
its layout. The simulation took about 5 s and ended with BENCH PASS. The
table written equals the one committed. ``make bank-activity-bad``
misspells one enable (``u_line.land_vaild``) and fails, since the simulator
cannot resolve it.

Method
------

The bank list names each bank's registers and its enable as an RTL
expression. A counter bound into cancel_engine and bpm_top counts, at each
core_clk edge, the cycles, the edges at which the engine's gate is open and
the edges at which the bank's enable is also asserted, over the trains
(1,093.5 to 1,227.5 us) and over the whole run. The flop counts come from
the synthesized netlist of 1.2, and every one of its 19,568 core_clk
registers must fall in exactly one row. The energies are the Liberty
clock-pin tables of sg13g2_sdfrbpq_1 (holding, 0.0211 pJ) and
sg13g2_slgcp_1 (0.0146 pJ, and 0.0139 pJ for its output arc when enabled)
at the typical corner, and the leaf clock tree of the routed layout of 1.2
(0.0088 pJ per sink: internal power of the 2,699 core_clk leaf buffers and
switching power of their nets, over their 19,567 sinks).

Result
------

.. list-table:: Largest savings over the trains (four engines together)
   :header-rows: 1

   * - Bank
     - Flops
     - Loads a cycle, trains
     - Gates
     - Saving, trains / run (mW)
   * - prediction line
     - 144 x 24
     - 3.5% a row
     - 288
     - 13.65 / 1.90
   * - LMS taps
     - 144 x 16
     - 0.0% a row
     - 144
     - 9.59 / 1.33
   * - sample store
     - 64 x 12
     - 0.5% a row
     - 64
     - 3.15 / 0.44
   * - c table
     - 20 x 35
     - 0.0% a row
     - 40
     - 2.92 / 0.41
   * - train configuration
     - 628
     - 0.0%
     - 32
     - 2.63 / 0.36
   * - LMS residuals
     - 412
     - 0.0%
     - 24
     - 1.72 / 0.24
   * - position amplitude queues
     - 16 x 16
     - 1.8% a row
     - 16
     - 1.14 / 1.16

In all, 54 banks with 12,057 flops qualify, behind 837 gates, for an
expected 49.3 mW over the trains (258.2 to 208.9 mW) and 14.8 mW over the
whole run. The engines' gates are open in 91.9% of the cycles of the trains.
The power goal of 2.0 over the trains is 210 mW. The review's estimate was
about 51 mW.

The FIFO readers' buffers load from the SRAM word read at the same edge,
so the table marks them "gate, with the enable registered a cycle ahead".
No other gated bank's enable depends on an SRAM read.

Limits of the analysis
----------------------

- The enables are written into the bank list from the RTL by hand. A
  misspelled name fails the run, but an enable that is legal yet wrong
  would not be caught. A few are slightly generous (the slot number, the
  reader index).
- This workload hardly updates the LMS taps, so the LMS banks load in
  almost no cycle. A pilot train would give them a little less saving.
- The upper levels of the clock tree, the gates' leakage and the power of
  the enable logic are not modelled, and the leaf energy is an average
  over all leaves at a 0.1 ns clock slew.
- Synthesis folded most hold multiplexers into other gates (the netlist of
  1.2 has 35 sg13g2_mux2_1), so the 218,000 um2 of multiplexers that the
  table names is nominal. The area that gating removes is measured on the
  layout of 2.0.
- The engines' SRAM output registers (read_word0 and read_word1, 2,048
  flops) load in every cycle. They could take an enable from the registered
  memory read, a cycle ahead, but that is not counted.
- The generator was seen to fail on a misspelled enable, not on a run that
  ends without BENCH PASS.
