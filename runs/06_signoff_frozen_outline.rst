Whole sign-off run at the frozen outline
========================================

This pass laid the frozen RTL out again at the frozen outline with the
changes that the first full pass called for, rebuilt the GDS, and ran the
whole sign-off command on it (``signoff run signoff/bpm_top.toml -j 10
--record``, on the layout and GDS of commit a02e03e, flow with 8 threads).
The flow takes about 13 minutes from a clean build to the filled DEF and 15
to 17 more for the GDS.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Commit
     - Change and reason
   * - 483b319
     - The GDS fill snaps every fill placement to the 5 nm grid, keeps fill
       exactly its clearance from metal (it was doubled, which left six
       Metal2 density windows sparse), and fills the routed layers in two
       rounds on cut pieces of the free area.
   * - cae83ee
     - The south inner tap SRAM of each half stands 1.8 um lower. The two
       SRAM 1s of a half stood 0.32 um apart with NWell along both edges
       (2,864 NW.b1 markers); they now stand 2.0 um apart.
   * - 6555fac
     - SRAM clock pins are tapped 0.25 ns ahead of their read registers
       instead of 0.3 ns, for more margin under the core_clk skew limit.
   * - 612c882
     - A scan chain that ends on a flop of an inverted clock ends with a
       lockup latch. After the SRAM move, chain 12 ended on an ADC A
       falling-edge flop and shift setup fell to -4.9 ns at the slow corner
       (sign-off slack check, run by hand); with the latch it is +1.23 ns.
       The floorplan check fails such a chain without its latch, and
       ``make check-bad`` sees it fail on a database with the latch bypassed.
   * - a02e03e
     - Every metal fill square is checked before it is drawn: on the 5 nm
       grid, at least the layer's clearance from drawn metal, at least the
       kit's fill space from other squares. The fill of cut pieces had put
       squares on and beside wires.
   * - 3dbbfc8
     - The fill check takes the squares one by one before any merge. The
       grid snap had merged overlapping squares into one polygon, which then
       passed as a lone shape (the Fil.a1 and Fil.a2 markers below).
   * - 9e0811f
     - ``make wells-check`` runs the kit deck's well tables on the GDS and
       fails on any marker (see NW.b1 below); it fails on two SRAMs 0.32 um
       apart and passes on them 2.0 um apart (``make wells-check-bad``).

Kit decks on the way
--------------------

These runs used the kit's KLayout decks by hand on an intermediate GDS (the
flow at 6555fac with the fill of 483b319), to check each fix before the
whole run. They are development checks; the sign-off run below is the
judge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Deck, GDS
     - Result
   * - wells (nwell and nbulay tables), whole chip
     - 0 markers (NW.b1 2,864 on the first full pass), 13 minutes
   * - density, whole chip
     - 0 markers (M2Fil.h 6 windows on the first full pass), 31 minutes
   * - main back-end rules, whole chip
     - fill off the grid 0 (1.6 million on the first full pass); new fill
       markers from the cut pieces: M4Fil.c 26,245, M2Fil.c 15,542, M5Fil.c
       6,660, M3Fil.c 4,337, M2Fil.a2 to M5Fil.a2 1,940, TM2Fil.c 26;
       Pad.fR 1,014 on the kit's I/O cells against their bond pads;
       metal1_pin_Offgrid 9,728 on pin shapes inside the 64x64 SRAM layout
       (cell RM_IHPSG13_1P_BLDRV)
   * - main back-end rules, two 400 x 400 um windows, fill of a02e03e
     - fill markers 0 (23 and 40 with the fill of 483b319)
   * - the stricter antenna deck of the closing notes, whole chip
     - 0 markers in 67 minutes on one thread (GDS of the flow at 6555fac,
       before the scan latch; the latch changes a few scan wires only)

Clock trees and hold buffers
----------------------------

From ``make clock-report`` and ``make hold-report`` on the routed database
of this pass (global-route parasitics), both modes:

.. list-table:: Skew and insertion delay (ns)
   :header-rows: 1

   * - Domain, edge
     - Skew slow / typ / fast
     - Insertion slow / typ / fast
   * - core_clk rise (SRAM pins included)
     - 0.467 / 0.323 / 0.258
     - 2.590 / 1.694 / 1.194
   * - core_clk fall (fwd_q)
     - 0 / 0 / 0
     - 3.148 / 2.144 / 1.562
   * - adca_clk rise / fall
     - 0.293 / 0.203 / 0.146, 0.020 / 0.016 / 0.014
     - func 1.757 / 1.137 / 0.766, 2.304 / 1.609 / 1.196; shift up to
       2.895 (fall, slow)
   * - adcb_clk rise / fall
     - 0.078 / 0.087 / 0.094, 0.022 / 0.015 / 0.015
     - func 1.620 / 1.080 / 0.757, 2.389 / 1.668 / 1.241; shift up to
       3.042 (fall, slow)
   * - out_clk_int
     - 0.109 / 0.076 / 0.056
     - func 2.658 / 1.735 / 1.206
   * - ring_clk
     - 0.080 / 0.056 / 0.041
     - up to 1.596 (shift, slow)

The core_clk skew at the slow corner fell from 0.538 ns (frozen outline,
lead 0.3 ns) to 0.467 ns. The SRAM clock pins lead their read registers by
0.14 to 0.27 ns, but bank1 by 0.10 ns, whose tap the second pass could not
bring into the range of 0.2 to 0.4 ns; its read path is the worst setup path
at the slow corner (below).

Hold buffers: 1,269 cells, 17,881 um2, 0.667% of the standard-cell area
(budget 2%): within domain 0.055%, crossing 0, SRAM pin 0.173 / 0.332 /
0.241%, scan shift 0.439 / 0.279 / 0.375% (slow / typical / fast, as each
corner sorts them).

Sign-off
--------

Every group but DRC passed: lock, design, size, structure, placement,
bench (18 of 18), antenna, coverage, equiv, grid (11 of 11), parasitics,
electrical (19 of 19), corners (12 of 12), slack (36 of 36), crossings,
macros (15 of 15), exceptions, constrained, clocks (19 of 19), sdc, power,
gatesim (24 of 24), routing, mutants, ir, rtl, LVS (25 of 25) and goals;
frozen, rebuilt, levels, faults and record had nothing to judge, and record
wrote 14 figures to ``runs/signoff.csv``. The verdict was SIGNOFF OPEN: DRC
failed on 7 of its 10 items, 151 markers, all under the DRC row of the
pending list of that time. The run took 2 hours 12 minutes, most of it in
the kit's extra DRC decks.

DRC on the GDS of commit a02e03e, by deck:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Deck
     - Markers
   * - main back-end rules
     - M2Fil.a2 2, M3Fil.a2 1, M4Fil.a2 26, M5Fil.a2 24; Pad.fR 1,014 (M2
       580, TM2 118, M3, M4, M5 and TM1 79 each), the kit's I/O cells
       against their bond pads; no fill off the grid, no Fil.c
   * - main front-end rules
     - 0
   * - wells (nwell and nbulay tables)
     - NW.b1 1,032, all inside the kit SRAMs (not counted, below)
   * - density
     - 0
   * - extra decks 1 to 4
     - 0
   * - extra deck 5
     - M2Fil.a1 32, M3Fil.a1 38, M4Fil.a1 28
   * - extra deck 0
     - 0 (115 minutes on one thread)

The Fil.a1 and Fil.a2 markers are pairs of fill squares that overlapped and
merged into stair shapes: the grid snap merged them before the fill check,
which then took each pair for one lone shape. Commit 3dbbfc8 checks the
squares one by one. On its GDS no two metal fill squares overlap, touch or
stand under 0.42 um (3 um on the top metals) apart, and every square is on
the 5 nm grid (a KLayout count over all seven metal fill layers, run by
hand). A drc-only sign-off run on that GDS with the kit's extra rules left
out (``signoff run --only drc`` on a configuration that includes
``signoff/bpm_top.toml`` and sets ``[decks] extra_rules = false``, 32
minutes) passed: no marker counted in the main rules, wells and density,
Pad.fR noted and not counted. The extra rules, among them Fil.a1, have not
judged it, so the row stays pending.

The wells deck's 1,032 NW.b1 markers all lie between NWell columns 1.66 um
apart inside the kit's 64x64 SRAM layout, in the bands where two SRAMs stand
back to back. The GDS that the sign-off run checks holds the SRAMs without
their front-end layers, so those columns, which each SRAM ties to its supply
through its own contacts, read as different nets there. The sign-off command
takes the kit's SRAMs as black boxes and counts no marker inside them, so
these markers are not among its failures (the 2,864 of the first full pass
were counted because they stood between two SRAMs 0.32 um apart). Since it
therefore does not judge the wells between two SRAMs, ``make wells-check``
runs the kit's well tables on the project's own GDS: 0 markers on the whole
chip of this pass (9 minutes on 4 threads) and of the intermediate GDS, and
260 NW.b markers on two SRAMs 0.32 um apart.

The sign-off command notes the 1,014 Pad.fR markers of the kit's bond pad
against its I/O cell without counting them.

.. list-table:: Worst slack in sign-off timing (ns, extracted)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Endpoints
   * - func, slow
     - +0.234
     - +0.241
     - 43,491
   * - func, typical
     - +1.284
     - +0.137
     - 43,491
   * - func, fast
     - +1.680
     - +0.052
     - 43,491
   * - shift, slow
     - +1.229
     - +0.241
     - 39,834
   * - shift, typical
     - +1.812
     - +0.121
     - 39,834
   * - shift, fast
     - +2.148
     - +0.023
     - 39,834

TNS is 0 in every mode and corner. The worst setup path runs from result
SRAM bank1's read data into its read-hold registers (+0.234 ns, func, slow);
the worst hold path is an ADC B event index into train_control (+0.023 ns,
shift, fast).

Own checks on this pass: floorplan and scan check pass (16 chains of 1,251
flops, 27 lockup latches), scan flush of the routed netlist passes (chains
12 and 14 shift in 1,252 cycles, the others 1,251), TopMetal2 spacing 0
violations among 202 wide shapes, well rules of the kit on the GDS 0
markers. The routed netlist's equivalence proof (and its failing case), the
four-state reset check (and its failing case), the clock and hold reports
and all other CI steps passed in the CI run on a clean clone of commit
a02e03e, whose routed database is this pass's (21 of 21 steps, 47 minutes
beside the sign-off run).

Not run or not closed
---------------------

- No whole sign-off run has judged the GDS of commit 3dbbfc8, whose fill
  drops the overlapping squares; only its main, well and density rules were
  run (passed). The Fil.a1 and Fil.a2 row stays pending until the extra
  rules have judged it too.
- The stricter antenna deck ran on the intermediate GDS only.
