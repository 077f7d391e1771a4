Release 1.1
===========

Release 1.1 fixes four train-control faults of release 1.0 (Design Review,
rows R29 to R32) as a functional ECO on the routed database of 1.0 (Design
Specification, section Functional ECO). These runs built the ECO, judged it
with the sign-off command and the own checks, and showed the new testbench
checks failing on the RTL of 1.0.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 6 46 14 34

   * - Step
     - Command
     - Commit
     - Result
   * - 1
     - ``make ECO=1 route THREADS=8`` on the working copy's build of
       release 1.0
     - 7037a65
     - patched synthesis, cone comparison and ECO stage in 43 s; 0 router
       violations, 0 unrouted nets, 0 antenna violations
   * - 2
     - ``make ECO=1 views THREADS=8``
     - 7037a65
     - fill, GDS and views of the ECO layout in 13 min
   * - 3
     - ``signoff run signoff/bpm_top_eco1.toml -j 10 --only`` every group
       but mutants, coverage and drc
     - 60773bf
     - 28 groups passed, frozen and lvs included (39 min)
   * - 4
     - the same configuration with ``[decks] extra_rules = false`` in a
       scratch copy, ``--only drc -j 4``
     - 60773bf
     - drc passed, 0 markers over the main rules and density (28 min)
   * - 5
     - ``signoff run signoff/bpm_top_eco1.toml -j 4 --only
       lock,design,bench,gatesim,mutants,coverage,power,ir,goals``
     - 2915f11
     - bench, gatesim, mutants, coverage, power and ir passed with the
       testbench patch and the power window; goals had no figures in a
       partial run
   * - 6
     - ``make ECO=1`` equiv-layout, reset-check, scan-flush, clock-report,
       hold-report (with the ECO's SPEF), tm2-check, views-check,
       bench-probes, eco-cones-bad, and ``make errata-1.0``
     - 2915f11
     - all passed

Step 4 ran the kit's main DRC rules and its density rules, as a release
run does. The kit's extra decks have not been run on the ECO layout.

The ECO
-------

.. code-block:: text

   eco_cones: 233 pins in u_train_control. built differently, 49 of them changed,
     220 gates to create, 198 old nets reused, 3009 pins outside it built
     differently with the same function
   eco: 220 gates created, 76 cells removed
   eco: electrical repair added 21 cells
   detail_route: router_violations 0
   detail_route: unrouted_nets 0
   detail_route: antenna_violations 0

Synthesis of the patched RTL builds every unit somewhat differently, so
3,242 register pins have a fan-in cone of another structure. The SMT
comparison finds 49 whose function changed, all in train_control, and
proves the other 3,193 unchanged, 3,009 of them outside train_control. The
sign-off frozen check of step 3 then gave:

.. list-table:: Frozen figures against the routed layout of release 1.0
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - ECO
     - Goal
   * - cells_added
     - 241
     - at most 260
   * - cells_removed
     - 76
     - at most 90
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 935
     - at most 1,000

Ports, placement, clock trees, pins, pin order and outline passed, with the
76 removed cells listed. The check does not count an added cell as a change
of placement, and an except entry for the new cells (eco1_*) failed as
matching no change, so only the removed cells are listed. No flop is added,
so no clock tree gains a sink and every scan chain stays as in 1.0. A first try let electrical repair loose on the
whole design. It resized 26 cells across the engines and moved one, and the
worst setup slack at global routing fell from +0.297 to +0.265 ns. Repair
now may buffer only the changed nets and resize only the new gates, with
every other cell locked, and the slack stayed at +0.297 ns.

Timing before and after
-----------------------

.. list-table:: Worst slack in sign-off timing (ns, extracted, 5% OCV)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Check
     - 1.0 func slow
     - 1.1 func slow
     - 1.0 shift fast
     - 1.1 shift fast
     - 1.1 func fast
   * - setup
     - +0.343
     - +0.343
     - +2.152
     - +2.152
     - +1.690
   * - hold
     - +0.279
     - +0.279
     - +0.031
     - +0.030
     - +0.038

Every other mode and corner is within 6 ps of release 1.0. The worst hold
path of 1.1 runs from ADC A's ``event_index[0]`` to train_control's
``event_index_q[0][0]`` in shift at the fast corner (+0.030 ns, against
+0.035 ns in 1.0), a crossing that shift times on one clock. The clock
report gives the same skew and insertion delay as 1.0 (core_clk 0.427 ns
skew at the slow corner, at most 3.047 ns insertion), and the hold report
1,160 hold buffers, 0.607% of the cell area.

Power and IR drop
-----------------

.. list-table:: Power at the typical corner and static IR drop
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Window of the workload run
     - Power (mW)
     - Clock (mW)
     - SRAMs (mW)
     - IR drop VDD
   * - whole run, 0 to 1,240 us, release 1.0
     - 67.0
     - 14.8
     - 3.5
     - 0.537%
   * - whole run, release 1.1 (step 3)
     - 67.0
     - 14.8
     - 3.5
     - 0.537%
   * - back-to-back trains, 1,093.5 to 1,227.5 us, release 1.1 (step 5)
     - 258.2
     - 47.2
     - 39.4
     - 1.633% (19.6 mV)

The train window holds the six back-to-back trains and their output. The
chip draws about four times the average of the whole run there, and the IR
drop stays within the 3% limit.

Testbench checks on release 1.0
-------------------------------

``make errata-1.0`` runs the testbench of 1.1 on the RTL of 1.0. Exactly
the five runs that hold the new checks fail, each with its last line:

.. code-block:: text

   +test=trigger (R29)              BENCH FAIL 2 errors
   +test=resets (R30)               BENCH FAIL 3 errors
   +test=reset_min (R30)            BENCH FAIL 1 errors
   +test=abort_pairing (R31)        BENCH FAIL 2 errors
   +test=core_reset_event (R32)     BENCH FAIL 6 errors

and among their errors:

.. code-block:: text

   [672138700] ERROR trigger paired in the cycle of the watchdog abort, dropped without a start:
     TRIGGER_DROPS 0x00070004 (7 starts, 4 drops), expected 0x00060005 (6 starts, 5 drops)
   [598838700] ERROR ADC A event at the core reset release edge, which must be taken:
     TRIGGER_DROPS 0x00010005 (1 starts, 5 drops), expected 0x00020004 (2 starts, 4 drops)
   [680238700] ERROR ADC A event at core edge 1 after the core reset release, which must be taken:
     TRIGGER_DROPS 0x00010006 (1 starts, 6 drops), expected 0x00020005 (2 starts, 5 drops)
   [466438700] ERROR STATUS[9:6] after the core reset (SOFT_RESET[2]) reads mark A 0, mark B 0,
     expected 3 and 1 from the last paired event
   [1736938700] ERROR train 20, started 33792 samples after the last start: 108 words differ
     from a fresh start in bunches 0 to 50, and all match a start that continues the old train

All twelve sign-off runs and both white-box runs pass on 1.1. The two
white-box runs find their cycles through signals inside the design, which
the sign-off testbench may not hold, so sign-off never runs them. abort_pairing
uses watchdog aborts only, and an overrun in the cycle of a pairing is not
tested.

Writing the checks brought up a fifth fault, R33 in the Design Review,
present in both releases: a trigger whose start lies just before a wrap of
the write index is dropped. It is open, and no run checks it.

Release run
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 46 14 34

   * - Step
     - Command
     - Commit
     - Result
   * - 7
     - ``.ci/run`` in a fresh clone with an empty ``build/`` and an empty
       HOME
     - 2915f11
     - 43 of 43 steps passed in 26 min; both releases built to the routed
       layout, 1.0 to the GDS and its views
   * - 8
     - ``make ECO=1 views THREADS=6``, same clone
     - 2915f11
     - GDS and views of 1.1 in 13 min; its DEF has the MD5 of the working
       copy's, and its abstract and models equal ``views/1.1``
   * - 9
     - ``signoff run signoff/bpm_top.toml --only bench,size,placement,
       routing,power,slack,constrained,exceptions --record -j 6``, then the
       same on ``signoff/bpm_top_eco1.toml`` with frozen, ``-j 8``, same
       build
     - 2915f11
     - 8 and 9 groups passed; 1.0's 14 figures equal its record, 1.1's
       committed as c60d951
   * - 10
     - ``make signoff THREADS=8 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release``,
       same clone
     - c60d951
     - SIGNOFF PASS at the release bars for both configurations, nothing
       pending: 1.0 with 31 groups passed, 1.1 with 32 (frozen and goals
       of the ECO included); every own check passed on each layout
       (112 min)

The commits between 2915f11 and c60d951 change documents and the record
only, so step 10 found every stage of the clone current. Step 10 was
started three times. The first start gave lock N/A, because the clone lay
where the sign-off command finds no lock to compare, and was stopped at
once. The clone was moved to where lock passed. The second start
was stopped after 12 minutes: the kit's extra DRC decks, started
beside it on the GDS of 1.1, took the machine's memory, and the sign-off
command of 1.0 was killed. The extra decks have therefore not run on 1.1.
Step 10 was then started again with nothing beside it.

.. code-block:: text

   signoff 1.6d: bpm_top (block, ihp-sg13g2); logs in build/signoff/full
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  placement    3 of 3 items passed, 105 s
   PASS  bench        18 of 18 items passed, 129 s
   PASS  antenna      1 of 1 items passed, 173 s
   PASS  grid         11 of 11 items passed, 178 s
   PASS  crossings    10 of 10 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  parasitics   3 of 3 items passed, 300 s
   PASS  electrical   19 of 19 items passed, 300 s
   PASS  slack        36 of 36 items passed, 325 s
   PASS  corners      12 of 12 items passed, 326 s
   PASS  macros       15 of 15 items passed, 326 s
   PASS  exceptions   3 of 3 items passed, 513 s
   PASS  constrained  19 of 19 items passed, 516 s
   PASS  clocks       19 of 19 items passed, 533 s
   PASS  sdc          25 of 25 items passed, 555 s
   PASS  power        6 of 6 items passed, 846 s
   PASS  gatesim      24 of 24 items passed, 880 s
   PASS  routing      5 of 5 items passed, 951 s
   PASS  mutants      3 of 3 items passed, 980 s
   PASS  ir           2 of 2 items passed, 1130 s
   PASS  rtl          7 of 7 items passed, 1613 s
   PASS  drc          3 of 3 items passed, 1875 s
   PASS  lvs          25 of 25 items passed, 2931 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bpm_top: 31 passed; not applicable: frozen, levels, faults

.. code-block:: text

   signoff 1.6d: bpm_top_eco1 (block, ihp-sg13g2); logs in build/eco1/signoff/full
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  bench        18 of 18 items passed, 134 s
   PASS  crossings    10 of 10 items passed, 242 s
   PASS  placement    3 of 3 items passed, 270 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  antenna      1 of 1 items passed, 328 s
   PASS  grid         11 of 11 items passed, 352 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  parasitics   3 of 3 items passed, 397 s
   PASS  electrical   19 of 19 items passed, 399 s
   PASS  slack        36 of 36 items passed, 409 s
   PASS  corners      12 of 12 items passed, 412 s
   PASS  mutants      3 of 3 items passed, 434 s
   PASS  macros       15 of 15 items passed, 558 s
   PASS  exceptions   3 of 3 items passed, 604 s
   PASS  constrained  19 of 19 items passed, 608 s
   PASS  clocks       19 of 19 items passed, 608 s
   PASS  sdc          25 of 25 items passed, 609 s
   PASS  frozen       7 of 7 items passed, 615 s
   PASS  gatesim      24 of 24 items passed, 852 s
   PASS  power        6 of 6 items passed, 975 s
   PASS  routing      5 of 5 items passed, 1133 s
   PASS  ir           2 of 2 items passed, 1219 s
   PASS  rtl          7 of 7 items passed, 1719 s
   PASS  drc          3 of 3 items passed, 2190 s
   PASS  lvs          25 of 25 items passed, 3449 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bpm_top_eco1: 32 passed; not applicable: levels, faults

Every own check passed on each layout: for 1.0 the floorplan and scan
check, the scan flush, the equivalence of the routed netlist, the reset
check, the clock and hold reports with the extracted parasitics, the
TopMetal2 check and the read-back of every view; for 1.1 the same but the
floorplan check, which reads the placed database that the ECO keeps from
1.0.
