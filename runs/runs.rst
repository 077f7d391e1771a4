Runs
====

Each row is a full run from a clean build at the commit named. Timing is
at the slow corner in func; before the clock tree it uses ideal clocks with
the placement script's clock estimates. Area is the standard-cell area of
the placed or routed design without fill cells.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage reached
     - Logic cells
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 2e89a19 (LANES 7)
     - synthesis
     - 211,653
     - -1.49 (synthesis estimate)
     - -2502
     - not run
     - not run
     - not run
     - 5,121,911 with macros and pads
     - First synthesis and the choice of LANES
   * - 2e89a19 (LANES 3)
     - synthesis
     - 141,430
     - -1.24 (synthesis estimate)
     - -1854
     - not run
     - not run
     - not run
     - 4,059,921 with macros and pads
     - First synthesis and the choice of LANES
   * - 6c8114a
     - placement
     - 141,430
     - -2.47
     - -56.18
     - not run
     - not run
     - not run
     - 2,558,885
     - Placed setup timing at LANES 3
   * - 77cef56
     - placement
     - 147,732
     - +0.23
     - 0.00
     - not run
     - not run
     - not run
     - 2,597,606
     - Placed setup timing at LANES 3
   * - 6de9a08
     - placement
     - 148,980
     - +0.06
     - 0.00
     - not run
     - not run
     - not run
     - 2,608,929
     - Placed setup timing at LANES 3
   * - f86aafc
     - placement, scan flush
     - 148,980
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
     - Scan flush of the placed design at LANES 3
   * - 1920d3d
     - global route
     - about 154,000
     - -0.20 (func), -5.31 (shift)
     - -5.4
     - +0.038 fast, 0.51% buffers
     - 540 tracks
     - not run
     - 2,694,335
     - First clock tree, repair and global route
   * - d9cf9cb
     - GDS, whole sign-off run
     - 149,189
     - +0.430 (func), +1.319 (shift), extracted
     - 0.00
     - +0.063 fast shift, 0.60% buffers
     - 0
     - 0 router; deck markers in the fill and pad rules
     - 2,691,570
     - First full pass to the GDS
   * - 79a77c9
     - GDS, frozen outline
     - 149,189
     - +0.51 (func, global route)
     - 0.00
     - +0.21 (global route), 0.63% buffers
     - 0
     - 0 router; decks not run
     - 2,687,636
     - First full pass to the GDS, section Frozen outline
   * - a02e03e
     - GDS, whole sign-off run
     - 149,189
     - +0.234 (func), +1.229 (shift), extracted
     - 0.00
     - +0.023 fast shift, 0.67% buffers
     - 0
     - 0 router; deck markers in the fill (fixed at 3dbbfc8) and NW.b1 (sign-off reading of the SRAMs)
     - 2,681,527
     - Whole sign-off run at the frozen outline
   * - 547cd68 (GDS fill of 3dbbfc8)
     - GDS, whole sign-off run
     - 149,189
     - +0.234 (func), +1.229 (shift), extracted
     - 0.00
     - +0.023 fast shift, 0.67% buffers
     - 0
     - 0 router; 0 counted deck markers
     - 2,681,527
     - Whole sign-off run on the fixed fill (SIGNOFF PASS)
   * - 514825b with engine regions at 70% (trial, not committed)
     - detailed routing
     - 149,189
     - +0.374 (func, global route)
     - 0.00
     - 1,393 buffers
     - 0
     - 0 router
     - not read
     - Early SRAM clocks and placement density, section Placement density
   * - cd78927 (record at 9f9bdef)
     - GDS, views, release run
     - 149,189
     - +0.408 (func), +1.233 (shift), extracted
     - 0.00
     - +0.018 fast shift, 0.61% buffers
     - 0
     - 0 router; electrical failed (max slew on 9 reset pins), run stopped before DRC
     - 2,685,985
     - Release 1.0, section What was run
   * - 607df96 (record at ccc695b)
     - GDS, views, release run (SIGNOFF PASS)
     - 149,189
     - +0.343 (func), +1.234 (shift), extracted
     - 0.00
     - +0.031 fast shift, 0.61% buffers
     - 0
     - 0 router; 0 counted deck markers (591 rules and density)
     - 2,696,135
     - Release 1.0
   * - 60773bf (ECO of release 1.1 on the layout of 607df96)
     - ECO, GDS, views, sign-off groups but mutants, coverage and drc
     - 149,245
     - +0.343 (func), +1.234 (shift), extracted
     - 0.00
     - +0.030 fast shift, 0.61% buffers
     - 0
     - 0 router; drc 0 counted markers in its own run
     - 2,697,777
     - Release 1.1, section What was run
   * - 2915f11 (record at c60d951), ECO of release 1.1
     - ECO, GDS, views, release run of both releases (SIGNOFF PASS)
     - 149,245
     - +0.343 (func), +1.234 (shift), extracted
     - 0.00
     - +0.030 fast shift, 0.61% buffers
     - 0
     - 0 router; 0 counted deck markers (main rules and density)
     - 2,697,777
     - Release 1.1, section Release run
   * - c64b5cd (ECO of release 1.2 on the layout of 1.1)
     - ECO, GDS, views, sign-off layout, timing and logic groups
     - 149,312
     - +0.343 (func), +1.234 (shift), extracted
     - 0.00
     - +0.030 fast shift, 0.61% buffers
     - 0
     - 0 router; drc not run in that step
     - 2,698,051
     - Release 1.2, section What was run
   * - 754ab52 (record at 47518f3), ECO of release 1.2
     - ECO, GDS, views, release run of 1.2 (SIGNOFF PASS)
     - 149,312
     - +0.343 (func), +1.234 (shift), extracted
     - 0.00
     - +0.030 fast shift, 0.61% buffers
     - 0
     - 0 router; 0 counted deck markers (main rules and density)
     - 2,698,051
     - Release 1.2, section Release run
   * - f72f293 (baseline of release 2.0, the folded RTL of 1.2)
     - fill, routed sign-off groups, power
     - 149,312
     - +0.406 (func), +0.970 (shift), extracted
     - 0.00
     - -0.004 fast shift, 0.70% buffers
     - 0
     - 0 router; drc not run
     - 2,702,707
     - Baseline of Release 2.0
   * - 0060455 with the gated RTL (first full pass of 2.0, 3006 um)
     - fill
     - 125,568
     - +0.216 (func), +1.035 (shift), global routes
     - not run
     - +0.213 global routes
     - 0
     - 0 router; drc not run
     - 2,565,052 and 27,223 of spares
     - First Full Pass of Release 2.0 and the RTL Freeze
   * - 34bec8a (release 2.0 on 2912 um)
     - fill, routed sign-off groups, own checks, power
     - 125,568
     - +0.299 (func), +0.482 (shift), extracted
     - 0.00
     - +0.046 fast, 0.92% buffers
     - 0
     - 0 router; drc not run
     - 2,581,136 and 24,589 of spares
     - Closure of Release 2.0
   * - 0bf215c (release 2.0, test-clock taps)
     - fill, routed sign-off clocks and slack, own checks, power, IR
     - 125,568
     - +0.328 (func), +0.737 (shift), extracted
     - 0.00
     - +0.059 fast shift, 0.73% buffers
     - 0
     - 0 router; drc not run
     - 2,571,226 and 24,589 of spares
     - Closure of Release 2.0, section Test-clock taps
   * - 945adb8 (release 2.0 with the reset mends)
     - fill, routed sign-off groups
     - 135,642 cells in synthesis, 20,034 registers (733ad16: 135,686, 20,027)
     - -0.164 (func), extracted
     - -0.16
     - +0.054 fast
     - 0
     - 0 router; drc not run
     - 2.5896e6 with the spares (sign-off cell area)
     - Reset Mends of Release 2.0
   * - 983fd6b (route stage with setup and clock-buffer repair)
     - fill, GDS, whole sign-off run, CI
     - 135,642 cells in synthesis, 20,034 registers
     - +0.106 (func), +0.643 (shift), extracted
     - 0.00
     - +0.054 fast, 0.72% buffers
     - 0
     - 0 router; 0 sign-off DRC
     - 2,564,975 and 24,589 of spares
     - Reset Mends of Release 2.0
   * - 003896f (trigger synchronizer behind its wrapper)
     - fill, GDS, whole sign-off run
     - 135,642 cells in synthesis, 20,034 registers
     - +0.221 (func), +0.665 (shift), extracted
     - 0.00
     - +0.041 fast shift, 0.74% buffers
     - 0
     - 0 router; 0 sign-off DRC
     - 2,569,588 and 24,589 of spares
     - Trigger Synchronizer Wrapper
