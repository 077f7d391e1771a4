Baseline of release 2.0
=======================

Release 2.0 starts from the sources of 1.2 with the patches of 1.1 and 1.2
applied once (commit f72f293). The baseline is that RTL, unchanged, laid
out on the outline of 1.x with the flow as it stood, and every
before-and-after figure of 2.0 is taken against it. Unlike release 1.2,
which is 1.0's layout with two ECOs on top, the baseline is a fresh layout
of the same netlist.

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
     - apply eco/1.1 and eco/1.2 to a copy of rtl/, tb/ and design.json,
       compare with release 1.2's patched copies, and commit
     - f72f293
     - sources and design description equal byte for byte; tb/ equal to
       the locked testbench
   * - 2
     - ``make route THREADS=8``, then ``make fill THREADS=8``
     - f72f293
     - synthesized netlist equal to 1.2's (MD5 35b3612d); 0 router
       violations, 0 unrouted nets, 0 antenna violations
   * - 3
     - ``make routed-signoff THREADS=4``
     - f72f293
     - placement, macros, grid, routing, constrained and sdc pass; slack
       35 of 36 items, hold in shift at the fast corner -0.004 ns
   * - 4
     - ``signoff run signoff/bpm_top.toml --only power -j 4`` (trains)
       and the same on a copy without the window (whole run)
     - 4d0cf46
     - see Power
   * - 5
     - ``make cell-report``, ``make hold-report`` and ``make
       clock-report`` with the extracted parasitics
     - 4d0cf46
     - see below; hold buffers 0.705%, core_clk skew 0.449 ns, insertion at
       most 3.308 ns
   * - 6
     - ``make trace-compare``
     - 08f1f26
     - 17 of 17 runs equal at every output port; the RTL is that of 1.2

The flow scripts are the same at f72f293 and 4d0cf46, so steps 2 to 5 read
one layout.

Cells and area
--------------

.. list-table:: Routed design by kind (``make cell-report``)
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Share
   * - registers
     - 20,019
     - 1,271,829
     - 47.06%
   * - scan lockup latches
     - 26
     - 755
     - 0.03%
   * - clock gates
     - 5
     - 154
     - 0.01%
   * - clock tree buffers
     - 3,733
     - 58,306
     - 2.16%
   * - logic
     - 125,581
     - 1,177,700
     - 43.57%
   * - repair buffers
     - 21,339
     - 148,732
     - 5.50%
   * - hold buffers
     - 1,338
     - 19,049
     - 0.70%
   * - tie cells
     - 2,481
     - 18,006
     - 0.67%
   * - antenna diodes
     - 1,502
     - 8,176
     - 0.30%
   * - standard cells
     - 176,024
     - 2,702,707
     - 100%

The SRAMs add 0.738 mm2, and the core of 2280.0 x 2279.3 um is 66.2% used
on the 3006 um die. The hold buffers are 116 within a domain, 582 at SRAM
pins and 640 on scan shift paths, none on crossings.

Timing
------

.. list-table:: Worst slack by mode and corner, extracted parasitics (sign-off slack)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.406
     - +0.290
     - +0.135
     - +0.059
   * - shift
     - +0.970
     - +0.211
     - +0.084
     - -0.004

The hold miss is on the crossing from ``u_adc_capture_b.event_index[0]``
into ``u_train_control.event_index_q[1][0]``, which shift times on one
clock. In release 1.2 the same path had +0.030 ns. The flow repairs hold
after the clock trees at all three corners, but after global routing only
at the slow corner, and the routes of this layout left the fast corner
4 ps short. The miss stands in signoff/pending, and the flow of 2.0 repairs
hold at every corner after its sizing step.

Power
-----

.. list-table:: Power at the typical corner (sign-off power, workload run)
   :header-rows: 1

   * - Part
     - Trains (mW)
     - Whole run (mW)
   * - clock trees
     - 47.15
     - 14.90
   * - registers
     - 123.69
     - 35.14
   * - combinational logic
     - 26.03
     - 3.58
   * - SRAMs
     - 39.36
     - 3.55
   * - pads
     - 22.32
     - 9.98
   * - leakage
     - 0.03
     - 0.03
   * - total
     - 258.55
     - 67.15

The trains are the window from 1,093.5 us to 1,227.5 us. The baseline
draws 0.35 mW more than release 1.2 over the trains, within what a new
placement and tree move.
