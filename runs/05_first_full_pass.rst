First full pass to the GDS
==========================

This pass took the LANES 3 netlist with the second review's engine changes
through clock trees, repair, routing, filler cells and the merged GDS, and
ran the whole sign-off command on it (8 threads for the flow, commit
d9cf9cb). The flow needs about 12 minutes from a clean build: synthesis and
placement about 1, repair 3.5, detailed routing under a minute, filler cells
one, and the GDS with its fill about 6.

Clock trees
-----------

The trial tree of run record 04 missed skew (1.30 ns) and insertion delay
(3.56 ns) on core_clk. The cause was not the tree's structure. The tree
builder and the legalizer keep every new cell that belongs to no group out
of the engine regions, inclusive ones too, so each engine's tree was built
along the edge of its region. Of about 2,750 engine clock buffers only 4
stood inside their region, and the leaf buffers stood a median 211 um from
their registers. The same habit put hold buffers for the SRAM inputs up to
870 um from their pins, and sent repair and tie cells into the centre
column, where engine 1's nets crossed the west SRAM stack and global routing
overflowed.

The regions now serve placement only and are removed once it is done. Leaf
buffers then stand 12 to 17 um from their sinks.

.. list-table:: core_clk at the slow corner, func (ns)
   :header-rows: 1

   * - Run
     - Skew
     - Insertion
   * - trial (record 04)
     - 1.298
     - 3.557
   * - this pass, after repair, placement parasitics
     - 0.504
     - 2.813
   * - this pass, routed database, global-route parasitics
     - 0.594
     - 2.543

Every other domain stays under 0.28 ns of skew and 3.1 ns of insertion at
every corner and mode (make clock-report on the routed database). The twelve
SRAM clock pins lead their read registers by 0.22 to 0.33 ns. The routed
core_clk skew leaves only 6 ps to the 0.6 ns target at the slow corner, most
of it the planned SRAM lead.

Routing
-------

.. list-table:: Global route overflow (tracks)
   :header-rows: 1

   * - Run
     - Overflow
   * - trial (record 04)
     - 540
   * - engine regions kept, this RTL
     - 671
   * - regions removed after placement
     - 0

Diode cells stand beside each SRAM input and each gate that an SRAM output
drives (1,490), because the SRAM views carry no antenna values. Global
routing then found shift hold 0.11 ns short on paths from the short ring and
ADC trees into the core_clk tree, which the placement estimate had shown
0.2 ns better, so hold is repaired once more at global route (242 buffers).
Detailed routing ends with 0 router violations, 0 unrouted nets and 0
antenna violations (273 nets fixed with jumpers and diodes on the way).

.. list-table:: Slow-corner slack by stage (ns)
   :header-rows: 1

   * - Stage
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - after repair
     - +0.38
     - +0.11
     - +2.48
     - +0.15
   * - global route, before its hold repair
     - +0.43
     - +0.09
     - +2.13
     - -0.11
   * - global route
     - +0.43
     - +0.24
     - +1.29
     - +0.24

Hold buffers are 1,187 cells, 16,219 um2, 0.60% of the standard-cell area
(make hold-report on the routed database): within domain 0.06%, crossing 0,
SRAM pin 0.16 to 0.27%, scan shift 0.27 to 0.38% depending on the corner that
sorts them.

GDS
---

The routed DEF is merged with the kit's cell, pad, bond-pad and SRAM layouts
in KLayout, the kit's seal ring is drawn, and Activ, GatPoly and metal fill
are added in tiles. The GDS is about 430 MB. The TopMetal2 check finds 202
shapes wider than 5 um and no spacing violation (make tm2-check), and fails
on its bad input as it must.

Sign-off
--------

The whole sign-off run (``signoff run signoff/bpm_top.toml``, 6 jobs) passed
every group but DRC on the routed DEF and the GDS: lock, design, bench (18
of 18), coverage, structure, crossings, rtl, equiv, placement, macros (15 of
15), grid (11 of 11), antenna, routing, electrical (19 of 19), parasitics,
corners, slack (36 of 36), clocks (19 of 19), constrained, exceptions, sdc,
power, ir, gatesim (24 of 24) and LVS. Routing and LVS then failed only on
their now empty pending rows, which were removed. The run was stopped after
70 minutes in the kit's extra decks, so mutants, goals and record were not
reached in it (make test passes the mutants, 30 of 30 and 20 of 20).

.. list-table:: Worst slack in sign-off timing (ns, extracted, 5% OCV)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +0.430
     - +0.363
   * - func, typical
     - +1.269
     - +0.185
   * - func, fast
     - +1.655
     - +0.078
   * - shift, slow
     - +1.319
     - +0.238
   * - shift, typical
     - +1.871
     - +0.134
   * - shift, fast
     - +2.178
     - +0.063

DRC found four kinds of markers, all in what the GDS step adds rather than
in the routed design:

::

   metal5_filler_Offgrid   1,079,452     metal3_filler_Offgrid  330,880
   metal4_filler_Offgrid     183,176     topmetal2_filler_Offgrid 24,656
   'Pad.fR_M2' 580   'Pad.fR_TM2' 118   'Pad.fR_TM1' 79   'Pad.fR_M5' 79
   'M2Fil.h' 6 (density windows)       'NW.b1' 2,864

The metal fill is drawn off the 5 nm grid, and the fill that the script
allows inside the pad cells breaks the pad rules. These stand in the pending
list until the fill is redrawn.

Frozen outline
--------------

The routed area of this pass (3.430 mm2 of cells and SRAMs, 64.9% of the
core) fixed the outline at a 3006 um die (Design Specification, section
Outline at RTL freeze). The flow at that outline (commit 79a77c9) gave 65.9%
routed utilization, no overflow, 0 router violations, func setup +0.51 ns
and hold +0.21 ns at global route, core_clk skew 0.538 ns and insertion
2.67 ns at the slow corner on the routed database, and hold buffers of
0.63%. The sign-off command's placement, macro, grid, routing, slack,
constraint and sdc checks pass there (the CI step routed-signoff on a clean
clone of commit b3c01c8): worst setup +0.483 ns and worst hold +0.038 ns over
both modes and three corners, 83,217 timed endpoints, 8.56 m of wire. The
whole sign-off run, with DRC, LVS, IR and power, was not repeated at this
outline.

Not run or not closed
---------------------

The stricter antenna deck of the closing notes did not finish in 45 minutes
and gave no result. The fill comes within 0.7 um of signal wires, which the
extraction from the DEF does not see.
