Whole sign-off run on the fixed fill
====================================

The layout is the frozen outline's of the previous record (Whole sign-off
run at the frozen outline); only the GDS fill changed (commit 3dbbfc8,
squares checked one by one before any merge). This record holds two whole
sign-off runs on that GDS and the project's own checks on the same routed
design.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What ran
   * - A, commit d736180
     - ``make signoff THREADS=8 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record``:
       every stage was current (no stage rebuilt), then ``signoff run
       signoff/bpm_top.toml -j 10 --record`` (2 hours 17 minutes) and the
       own checks of ``make signoff`` (13 minutes).
   * - Strict antenna, commit 805bdc4
     - ``make antenna-check THREADS=4`` on the GDS of run A (58 minutes,
       7 GB, 46.5 million polygons), beside the end of run A.
   * - B, commit 547cd68
     - ``signoff run signoff/bpm_top.toml -j 10 --record --out
       build/signoff/full2`` on the same files, with the fill row taken out
       of ``signoff/pending``.

Run A
-----

SIGNOFF FAIL, 28 groups passed and DRC failed on one item of four: the
pending row for the fill markers (``bpm_top:drc:rule/M*Fil.a*``), because
nothing failed under it any more. The DRC group's other items passed: no
database shape missing from the GDS, no cell differing between the GDS and
the database, and 863 KLayout rules and the density rules run with 0
counted markers (``drc_violations`` 0). That covers the main back-end and
front-end rules, wells, density and the kit's extra decks 0 to 5, whose
deck 5 held the 98 Fil.a1 markers of the previous run. The 1,014 Pad.fR
markers where a bond pad meets its I/O cell were noted inside the kit's
black boxes and not counted, as before.

Passed groups: lock, design, size, placement, structure, bench (18 of 18),
antenna, crossings, coverage, equiv, grid (11 of 11), parasitics,
electrical (19 of 19), corners (12 of 12), slack (36 of 36), exceptions,
constrained (19 of 19), clocks (19 of 19), sdc (25 of 25), macros (15 of
15), gatesim (24 of 24), power, routing, mutants, ir, rtl (7 of 7), lvs (25
of 25), goals. Frozen, rebuilt, levels, faults and record had nothing to
judge; record wrote the same 14 figures to ``runs/signoff.csv`` as the
previous run.

.. list-table:: Sign-off figures of run A
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Figure
   * - setup, func slow / typ / fast
     - +0.234 / +1.284 / +1.680 ns; worst path result SRAM bank1
       ``A_DOUT[35]`` to ``u_results.read_hold[1][35]``
   * - hold, func slow / typ / fast
     - +0.241 / +0.137 / +0.052 ns
   * - setup, shift slow / typ / fast
     - +1.229 / +1.812 / +2.148 ns
   * - hold, shift slow / typ / fast
     - +0.241 / +0.121 / +0.023 ns; worst path ADC B ``event_index[5]``
       into ``u_train_control.event_index_q[1][5]``, fast
   * - timed endpoints
     - 83,218 (func and shift), TNS 0 in every mode and corner
   * - static IR drop
     - VDD 0.537% (6.44 mV), VSS 0.488%, limit 3% per rail, supplies at
       the pads' TopMetal2 pin shapes
   * - power, typical, workload run
     - 67.0 mW (clock 14.9, sequential 35.1, combinational 3.5, pads
       10.0, SRAMs 3.5, leakage 0.03 mW)
   * - size
     - 149,189 logic cells (buffers and ties aside), 20,017 registers
   * - DRC
     - 0 counted markers over 863 rules and density
   * - LVS
     - 25 of 25

Own checks of run A, all on the routed database and GDS of this layout:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``check`` (floorplan and scan)
     - PASS: utilization 64.7% of the core (cells 2,622,145 um2, macros
       738,146 um2), 16 chains of 1,251 flops, 0 tree changes without a
       lockup latch, 0 of 2,128 SRAM supply stripes without a via
   * - ``scan-flush``
     - PASS: every chain, 1,660 or 1,661 bits checked each, 0 mismatches,
       0 unknown
   * - ``equiv-layout``
     - PASS: routed netlist equivalent to the synthesized one, scan held
       off
   * - ``reset-check``
     - PASS: 1,562 samples, 0 with an unknown control output
   * - ``clock-report``
     - PASS in both modes at every corner: core_clk skew 0.467 / 0.323 /
       0.258 ns, insertion at most 3.148 ns (core_clk fall, slow)
   * - ``hold-report``
     - PASS: 1,269 buffers, 0.667% of the standard-cell area; within
       domain 0.055 / 0.055 / 0.051%, crossing 0, SRAM pin 0.173 / 0.332
       / 0.241%, scan shift 0.439 / 0.279 / 0.375% (slow / typ / fast)
   * - ``tm2-check``
     - PASS: 0 violations among 202 TopMetal2 shapes wider than 5 um
   * - ``wells-check``
     - PASS: 0 markers of 9 well rules
   * - ``antenna-check`` (own run)
     - PASS: 0 markers of 31 rules of the stricter antenna deck

The strict antenna check (commit 805bdc4) holds each gate to the ratio
without a diode for the metal it sees before its driver joins, which the
router's check and the sign-off antenna group cannot do at the SRAMs'
edges, where the layout database has no antenna values. It fails on a gate
whose driver joins a 200 um2 Metal1 plate only through Metal2 (7 Ant.b
markers, where the kit's own deck finds none) and passes the same gate with
the driver on Metal1 (``make antenna-check-bad``, in CI).

Run B
-----

SIGNOFF PASS, the first for this design: 29 groups passed, none failed, and
frozen, rebuilt, levels, faults and record had nothing to judge. The run
took 2 hours 15 minutes; DRC finished last, at 8,055 s, held up by the
kit's extra deck 0 on one thread. Its slack, IR, power and size figures equal run A's
(compared figure by figure in the two runs' reports), and record wrote the
same 14 figures to ``runs/signoff.csv``. The pending list held only
``limits_cells``, a size item of the locked limits (below), which no group
failed on.

Excerpt of the run's report (group lines, in the order they finished)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  placement    3 of 3 items passed, 144 s
   PASS  bench        18 of 18 items passed, 145 s
   PASS  antenna      1 of 1 items passed, 226 s
   PASS  crossings    10 of 10 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 260 s
   PASS  grid         11 of 11 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  parasitics   3 of 3 items passed, 402 s
   PASS  electrical   19 of 19 items passed, 404 s
   PASS  slack        36 of 36 items passed, 419 s
   PASS  corners      12 of 12 items passed, 419 s
   PASS  exceptions   3 of 3 items passed, 621 s
   PASS  constrained  19 of 19 items passed, 653 s
   PASS  clocks       19 of 19 items passed, 669 s
   PASS  sdc          25 of 25 items passed, 673 s
   PASS  macros       15 of 15 items passed, 713 s
   PASS  power        6 of 6 items passed, 888 s
   PASS  routing      5 of 5 items passed, 1080 s
   PASS  mutants      3 of 3 items passed, 1083 s
   PASS  gatesim      24 of 24 items passed, 1101 s
   PASS  ir           2 of 2 items passed, 1301 s
   PASS  rtl          7 of 7 items passed, 1870 s
   PASS  lvs          25 of 25 items passed, 3922 s
   PASS  drc          3 of 3 items passed, 8055 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bpm_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC notes of run B, as in run A: the kit's SRAMs, I/O cells, pads and pad
fillers are black boxes, not checked inside, and 1,014 Pad.fR markers where
a bond pad meets its I/O cell were not counted.

Ports and supplies in run B
---------------------------

The integration notes take their port and supply figures from run B's
timing, IR and power reports. The port slacks are the worst over the ports
of each group, with the constraints' own port budgets (input and output
delays, 8 pF on every output).

.. list-table:: Port slack of run B (ns), slow / typical / fast
   :header-rows: 1
   :widths: 40 30 30

   * - Ports, mode
     - Setup or max delay
     - Hold
   * - adca_data, adcb_data, func
     - +2.546 / +3.315 / +3.739 (adcb_data[3])
     - +0.489 / +0.651 / +0.686
   * - out_data, out_valid, func
     - +2.441 / +2.988 / +3.258 (out_data[15], out_data[0])
     - +0.715 / +0.920 / +1.110 (out_valid)
   * - ring_in, ring_frame, func
     - +47.08 / +48.90 / +49.91
     - +46.07 / +45.57 / +45.31
   * - ring_out, func
     - +48.90 / +52.12 / +53.75
     - +46.78 / +43.88 / +42.49
   * - trig, 6.4 ns bound
     - +4.175 / +4.873 / +5.284
     -
   * - rst_n, 6.4 ns bound
     - +3.370 / +4.545 / +5.154
     -
   * - chain inputs, shift
     - +1.229 / +1.812 / +2.148 (adca_data[10])
     -
   * - chain outputs, shift
     - +13.307 / +17.047 / +18.974
     - +5.639 / +3.229 / +2.102

The IR analysis took 57.0 mW from VDD, the workload power less the pads'
own, with ideal supplies at the 8 bond-pad pin shapes of each rail. The
worst drop of VDD (6.44 mV) lies at a clock buffer at (1462.5, 1545.5) um
and that of VSS (5.86 mV) at (1440.4, 1542.5) um, both by the clock root
at the die centre. IOVDD and IOVSS feed no logic cell and were not
analysed.

Not run or not closed
---------------------

- ``make signoff`` was not run end to end after the fill row was taken out
  of the pending list: run B is the sign-off command alone, and the own
  checks are run A's on the same routed database and GDS. The strict
  antenna check ran by its make target beside run A, not inside a ``make
  signoff``.
- The worst setup path (+0.234 ns, func, slow) is result SRAM bank1's read:
  its clock tap leads its read registers by 0.099 ns against the planned
  0.25 ns (clock tree log: +0.030 ns before the retap, +0.099 ns after).
- ``limits_cells`` stays pending: the locked limits plan 194,000 cells,
  twice the requirements' estimate of about 97,000.
