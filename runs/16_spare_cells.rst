Spare cells
===========

Release 2.0 adds groups of spare cells to the layout, so that a later fix
can be made in the metal layers alone. The placement stage adds them on a
grid over the four engine regions and the centre column, and they make up
1.00% of the standard-cell area of the routed layout. These runs built the
layout with and without the spares from the same synthesized netlist and
compared the stage timing, the sign-off groups and the own checks.

The groups
----------

Every group holds the cells below, and each is named
``spare_<group>_<cell>`` (``spare_17_mux``), so that the cells are counted
apart from the function's. The tie nets are named ``spare_<group>_low<n>``
and ``spare_<group>_high<n>``.

.. list-table:: Cells of one spare group
   :header-rows: 1
   :widths: 20 30 10 40

   * - Cell
     - Type
     - Count
     - Inputs
   * - flop0, flop1
     - sg13g2_sdfrbpq_1
     - 2
     - CLK on a core_clk leaf, RESET_B high, D, SCD and SCE low
   * - nand, nor
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 1 each
     - low
   * - inv0, inv1
     - sg13g2_inv_2
     - 2
     - low
   * - mux
     - sg13g2_mux2_1
     - 1
     - low
   * - aoi
     - sg13g2_a21oi_1
     - 1
     - low
   * - buf
     - sg13g2_buf_1
     - 1
     - low
   * - tie_low0 to tie_low2, tie_high0
     - sg13g2_tielo, sg13g2_tiehi
     - 3 and 1
     - none

Outputs are left open. A tie cell drives at most eight pins, the sign-off
fanout limit on IHP, so the 19 low inputs of a group take three tie-low
cells. The grid pitch is 180 um from the core origin, and grid points
within 30 um of an SRAM are left out. Each group starts on its grid point
and the legalizer spreads it over the free sites around it, at most
28.6 um away.

Where in the flow
-----------------

The spares are added at the end of detailed placement, after the scan
chains are stitched and before the clock trees (``flow/spare_cells.tcl``,
sourced by the placement stage). By then every cell is legal, so the
groups land on finished placement and displace only their neighbours. The
spare flops are put on the core_clk root net, and the tree builder clocks
them from a core_clk leaf like every other sink, which a later change
needs. Because stitching is over, they stay out of the 16 chains without a
change to the stitcher.

Every stage before the spares is unchanged by them: the stitched database
and the chain report of both layouts are equal byte for byte.

The engine regions still stand at that point, and the legalizer keeps a
cell that belongs to no region's group out of every region, so the spares
inside a region join its group first. Once legal, every spare cell is
fixed (FIRM) and marked dont_touch, and so are the tie nets. Timing repair
then neither sizes them nor buffers their nets, and no later legalization
moves them. The clock net is the tree builder's and is not marked.

What the checks said
--------------------

The spares were drawn from the start as a production register is: clocked
from core_clk, with every input on a tie cell and no tie cell over the
fanout limit. No sign-off group objected to them. Constrained found no
unclocked register or unconstrained endpoint, structure no undriven pin,
and equiv matched all 20,023 registers of the synthesized netlist while
the spare flops, which nothing reads, stayed out of the comparison. The
equivalence proof of ``make equiv-layout`` passed unchanged for the same
reason.

.. list-table:: Sign-off groups on the routed layout with the spares
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Result
   * - placement
     - pass, 3 of 3
   * - routing
     - pass, 5 of 5
   * - slack
     - pass, 36 of 36 (setup +0.414 ns, hold +0.052 ns, extracted)
   * - constrained
     - pass, 19 of 19
   * - electrical
     - pass, 19 of 19
   * - structure, crossings, equiv
     - pass, 7 of 7, 10 of 10 and 6 of 6
   * - clocks
     - fail, 18 of 19, port skew of core_clk in shift at the slow corner
       (below)

Two own checks objected.

* ``make check`` counted the 248 spare flops as scan flops outside the
  chains and away from scan_en. The floorplan check now counts the flops
  named ``spare_*`` apart and leaves them out of both items.

  .. code-block:: text

     FAIL scan_chains            16 chains over 20266 flops, 248 flops outside them
     FAIL scan_enable            248 scan flops not reached by scan_en

* The scan flush passed all 16 chains, but the target failed, because
  the simulator's warnings about the netlist came last in its log. The
  tie nets had taken the names of their tie cells (spare_0_tie_high0 was
  an instance and a net), which a Verilog scope cannot hold. The nets were
  renamed, the layout was built again, and the flush passed with no
  warning.

Figures
-------

.. list-table:: Spare cells in the routed layout (``make spare-report``)
   :header-rows: 1
   :widths: 40 20 40

   * - Type
     - Count
     - Area (um2)
   * - sg13g2_sdfrbpq_1
     - 248
     - 15,749.0
   * - sg13g2_mux2_1
     - 124
     - 2,249.9
   * - sg13g2_inv_2
     - 248
     - 1,799.9
   * - sg13g2_a21oi_1
     - 124
     - 1,124.9
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_buf_1
     - 124 each
     - 899.9 each
   * - sg13g2_tielo
     - 372
     - 2,699.8
   * - sg13g2_tiehi
     - 124
     - 899.9
   * - total, 124 groups
     - 1,612
     - 27,223.3

The standard-cell area of the routed layout is 2,727,618 um2 without fill,
of which the spares are 1.00%. Without them it was 2,702,707 um2. The
report ``build/reports/spares.txt`` lists every spare with its type and
place.

.. code-block:: text

   spare_0_flop0            sg13g2_sdfrbpq_1      1356.48     453.60  R0
   124 groups, 1612 cells, 27223.3 um2, 1.00% of the standard-cell area of 2727618.4 um2 (fill aside)

.. list-table:: Worst slack by stage, without and with the spares (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage, scene, check
     - Without
     - With
     - Change
   * - placement, ideal clocks, setup
     - +0.19
     - +0.19
     - 0
   * - clock trees, setup
     - -0.38
     - -0.37
     - +0.01
   * - clock trees, hold
     - -1.20
     - -1.02
     - +0.18
   * - repair, func slow, setup
     - +0.313
     - +0.324
     - +0.011
   * - repair, func fast, hold
     - +0.103
     - +0.101
     - -0.002
   * - repair, shift slow, setup
     - +1.919
     - +2.428
     - +0.509
   * - repair, shift fast, hold
     - +0.102
     - +0.101
     - -0.001
   * - global route, func, setup
     - +0.370
     - +0.389
     - +0.019
   * - global route, func, hold
     - +0.269
     - +0.274
     - +0.005
   * - global route, shift, setup
     - +0.994
     - +1.400
     - +0.406
   * - global route, shift, hold
     - +0.269
     - +0.274
     - +0.005

Func timing after repair and on the global routes moved by 0.02 ns at
most, which is the spread of a new placement. Shift setup has over 0.9 ns
in hand either way, and its worst path is a scan path that moves with the
tree. Before repair the hold figures are those of a new tree, and repair
closes both to the 0.1 ns margin.

The tree builder made 150 more clock buffers (3,876 against 3,726) for the
248 extra sinks. Of the 161 leaf nets that clock spare flops, 104 clock
nothing else, and 101 of those are driven by an sg13g2_buf_1. Hold repair added 52 buffers
against 56. Global routing used 18.92% of the resources against 18.86%,
with 0.35% more wire (11,649,621 um). Detailed routing ended with 0
violations, 0 unrouted nets and 0 antenna violations.

Open points
-----------

The clocks group fails on one item with and without the spares, so the
fault lies in the layout of this commit and not in the spares. In shift
every tree runs from the core_clk pad, and the ring registers on the port
paths see the clock about 1.3 ns before the mean of the core_clk
registers. A run of the group on the layout without spares gave:

.. code-block:: text

   without: fail port_skew/shift/slow_1p08V_125C/core_clk: 1.4439 ns (at most 1.2),
     u_ring.shift[26]$_DFFE_PN0P_/CLK at 1.031, mean 2.475; 85 of 157 port registers over
   with:    fail port_skew/shift/slow_1p08V_125C/core_clk: 1.2723 ns (at most 1.2),
     u_ring.shift[26]$_DFFE_PN0P_/CLK at 0.9616, mean 2.234; 85 of 157 port registers over

After hold repair, the incremental global route ended with one gcell edge
one track over its adjusted capacity, where the layout without spares had
none, so ``build/reports/9_groute_congestion.rpt`` is written again. The
edge, at (1145, 1426) um near the east end of the
west SRAM stack, still has free tracks, and detailed routing was clean.

Clocking the spares through the tree builder costs 150 clock buffers.
Hanging each spare flop after the trees on the nearest core_clk leaf with
fewer than eight sinks, as the ECO stage does for new registers, would
cost none, but some groups in the centre column would then sit far from
any such leaf.

``make check-bad`` stops at its second case, which finds no chain that
ends on a lockup latch. The chains are those of the layout without spares,
so the case no longer fits this commit's chains whether or not spares are
added.

Not run on this layout: the decks (drc, lvs), power and ir, gatesim, the
views and their rebuilt check, and the clock and hold reports. The
committed abstract and timing models must be built again, since the spares
add area and leakage. The layout without spares was built for these
comparisons from an export of the same commit.
