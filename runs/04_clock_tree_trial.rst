First clock tree, repair and global route
=========================================

The new stages ran after placement on the LANES 3 netlist (8 threads, the
flow of commit 1920d3d): clock trees about 17 s, repair in both modes at
three corners about 11.5 minutes, global route about 20 s. The clock and
hold reports load one corner a session.

.. list-table:: Skew / insertion delay at the slow corner, func (ns)
   :header-rows: 1

   * - Domain
     - Skew
     - Insertion
   * - core_clk rise
     - 1.298
     - 3.557
   * - out_clk_int
     - 0.225
     - 2.991
   * - adca_clk rise / fall
     - 0.260 / 0.184
     - 2.395 / 3.017
   * - adcb_clk rise / fall
     - 0.264 / 0.037
     - 2.007 / 2.586
   * - ring_clk
     - 0.119
     - 1.449

core_clk misses both targets (0.6 ns skew, 3.5 ns insertion). Within each
engine the gated tree spreads 2.5 to 3.5 ns: the builder reports its own tree
balanced within 0.1 ns while the timer finds 0.93 ns, and its leaf buffers
stand a median 155 um from the sinks they drive. Changing the skew bound,
buffer list or cluster size moved skew only between 1.0 and 1.5 ns, so the
next attempt needs a different tree structure, not another setting. Twelve
SRAM clock pins lead their read registers by 0.10 to 0.33 ns, five of them
below the planned 0.2 ns.

After repair, func setup is -0.05 ns at the slow corner and hold is met at
every corner (+0.038 ns at the fast one). Shift setup misses by 5.39 ns on
the out_clk port, because the shift constraints give every output a 16 ns
output delay and the forwarded clock leaves a falling-edge register through
a 16 mA pad into 8 pF; the shift constraints need their own budget for
out_clk. Hold buffers are 1,166 cells and 13,857 um2, 0.51% of the cell area
(SRAM pin and scan shift classes the largest), inside the 2% budget.

Global route overflows by 540 tracks on 329 edges, almost all at the pins of
engine 1's second tap SRAM, which is idle at LANES 3 (review finding R19),
where tie cells, delay cells and clock leaves crowd. Func setup after global
route is -0.20 ns. Detailed routing was not started.
