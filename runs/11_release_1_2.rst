Release 1.2
===========

Release 1.2 fixes the last train-control fault of the errata (Design
Review, row R33) as a functional ECO on the routed database of release 1.1
(Design Specification, section Functional ECO). The fix needs one register
per side, so this ECO is the first to add flops: the ECO stage learned to
place them, join them to the clock tree and the scan chains, and repair
hold on their paths, while release 1.1 rebuilt with the same scripts stayed
as it was. These runs built the ECO, judged it with the sign-off command
and the own checks, showed the new runs failing on the RTL of 1.1 and 1.0,
and ran the kit's extra DRC decks on the GDS of 1.1 and 1.2.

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
     - ``make ECO=1 fill THREADS=4`` with the extended ECO scripts, on the
       working copy's build of releases 1.0 and 1.1
     - 340db95
     - ECO stage and fill in 45 s; the filled DEF of 1.1 has the MD5 of
       the release (e6cad21a), and the cone file, chain report and cell
       changes are those of 1.1
   * - 2
     - ``make ECO=2 route THREADS=4``
     - 340db95
     - patched synthesis, cone comparison and ECO stage in 75 s; 0 router
       violations, 0 unrouted nets, 0 antenna violations
   * - 3
     - ``make ECO=2 views THREADS=6``
     - 340db95
     - fill, GDS and views of the ECO layout in 15 min
   * - 4
     - ``signoff run signoff/bpm_top_eco2.toml -j 3 --only`` every layout,
       timing and logic group (lock, design, size, placement, macros, grid,
       routing, antenna, slack, corners, parasitics, clocks, electrical,
       sdc, constrained, exceptions, structure, crossings, equiv, frozen,
       rtl)
     - c64b5cd
     - 21 groups passed, frozen included (26 min)
   * - 5
     - ``make ECO=2 test``
     - 0d0cd86
     - lock, design, bench (18 of 18), mutants (30 of 30, 20 of 20) and
       coverage (lines 98.5%, branches 95.7%) passed
   * - 6
     - ``make ECO=2`` equiv-layout, scan-flush, scan-flush-bad,
       reset-check, clock-report and hold-report (with the ECO's SPEF),
       tm2-check, views-check, bench-probes, eco-cones-bad, and ``make
       errata-1.0``, ``errata-1.1``, ``errata-1.0-1.2``
     - 0d0cd86
     - all passed
   * - 7
     - ``signoff run --only drc -j 4`` on the GDS of 1.1, and ``-j 3`` on
       that of 1.2, each with a scratch copy of its configuration that
       names a copy of the GDS and DEF
     - 754ab52
     - 1.1: drc passed, 0 counted markers over 863 rules and density
       (108 min). 1.2: drc passed, 0 counted markers (108 min, third
       attempt)

The ECO
-------

.. code-block:: text

   eco_cones: u_train_control.before_reset_q[0]$_DFF_PN0_/D keeps its cone behind sg13g2_nor2b_1
     with u_train_control.history_full[0]$_DFF_PN0_ (old 0)
   eco_cones: u_train_control.before_reset_q[1]$_DFF_PN0_/D keeps its cone behind sg13g2_nor2b_1
     with u_train_control.history_full[1]$_DFF_PN0_ (old 0)
   eco_cones: new register u_train_control.history_full[0]$_DFF_PN0_ (sg13g2_dfrbpq_1), clocked like
     257 registers in u_train_control.
   eco_cones: 230 pins in u_train_control. built differently, 2 of them changed, 10 gates to create,
     2 registers to add, 19 old nets reused, 3074 pins outside it built differently with the same function
   eco: 12 gates created, 0 cells removed
   eco: u_train_control.history_full\[0\]$_DFF_PN0_ clocked from clknet_leaf_65__1019_, 23.2 um from
     its nearest peer on it
   eco: u_train_control.history_full\[1\]$_DFF_PN0_ clocked from clknet_leaf_61__1019_, 8.1 um from
     its nearest peer on it
   eco: u_train_control.history_full\[0\]$_DFF_PN0_ in chain 4 between u_reader_a.write_count\[7\]$_DFF_PN0_
     and u_train_control.start_q\[0\]\[8\]$_DFF_PN0_, 0.0 um longer
   eco: u_train_control.history_full\[1\]$_DFF_PN0_ in chain 4 between u_train_control.start_q\[1\]\[11\]$_DFF_PN0_
     and u_train_control.held_start\[1\]\[11\]$_DFFE_PN0P_, 0.0 um longer
   eco: electrical repair added 7 cells, hold repair 0

Synthesis of the 1.2 RTL rebuilt the start-index comparison of
train_control from scratch, with the new flag folded into the test of the
write count's upper bits. Copied as it stands, the new cone took 332 gates
on a first try, and 280 once cones that the ECO of 1.1 had built under its
own names were found in the layout by structure. The cone comparison now
first asks whether a changed pin's new function is its old one switched by
a single new register. For both before_reset_q pins the solver proves that
it is the old function while the flag is low and 0 while it is high, so one
nor2b gate between the old cone and the pin replaces the new one, and the
ECO shrinks to ten gates. The other eight are the flags' own fan-in: the
OR of the write count's seven upper bits with the flag, gated by adc_live.

Both registers take the leaf nets of the core_clk tree that clock the
train_control registers nearest to them, which had seven sinks each, so
no clock buffer was added and each leaf now drives eight, the fanout limit. Both enter
scan chain 4, each between two neighbours on the core_clk tree, and neither
is behind a synchronizer's first stage. The chain report of 1.2 lists 1,253
flops in chain 4 against 1,251 in the others, well within the 10% balance.

.. list-table:: Frozen figures against the routed layout of release 1.1
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - ECO
     - Goal
   * - cells_added
     - 19
     - at most 30
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 51
     - at most 60

Ports, placement, pins, pin order and outline passed with nothing listed.
The clock_tree item reported the two new registers as added sinks, and
they are its only except entries, with their reason. Of the 51 rerouted
nets, 38 are the patch's own (the new nets, the two clock leaves, the
reused write-count, reset-state and old-cone nets, and the scan nets at
both insertions) and the rest are the repair buffers' nets and neighbours
that the router rewired.

New registers
-------------

.. list-table:: Clock insertion delay of the new registers (ns, extracted, ``make ECO=2 clock-report``)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - history_full[0]
     - history_full[1]
     - core_clk sinks, both modes
   * - slow
     - 2.277
     - 2.283
     - 1.959 to 2.387
   * - typical
     - 1.509
     - 1.513
     - 1.282 to 1.573
   * - fast
     - 1.065
     - 1.068
     - 0.888 to 1.115

Both sit inside the range of the tree, so core_clk skew stays at 0.427 ns
(slow) against the 0.6 ns limit. The worst slack of their paths by the
global-route estimate of the ECO stage (``build/eco2/reports/eco_registers.txt``):

.. code-block:: text

   register                      mode  corner check    D (ns)  SCD (ns)    Q (ns)
   history_full\[0\]             func  fast  hold      0.325     0.321     0.202
   history_full\[0\]             shift fast  hold      0.325     0.321     0.202
   history_full\[1\]             func  fast  hold       0.29     0.143     0.211
   history_full\[1\]             shift fast  hold       0.29     0.143     0.211
   history_full\[0\]             func  slow  setup     4.607     5.094     4.732
   history_full\[1\]             func  slow  setup     4.333     5.198     4.745

Every path of the new registers has at least 0.14 ns of hold slack at the
fast corner, above the flow's 0.1 ns margin, so hold repair of the patch's
nets found nothing to fix (the repair saw one endpoint below the margin, in
engine 1, whose nets it may not touch). The hold report is that of
1.1: 1,160 hold buffers, 0.607% of the cell area, none added.

Timing before and after
-----------------------

.. list-table:: Worst slack in sign-off timing (ns, extracted, 5% OCV)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode and corner
     - 1.1 setup
     - 1.2 setup
     - 1.1 hold
     - 1.2 hold
   * - func slow
     - +0.343
     - +0.343
     - +0.279
     - +0.279
   * - func typical
     - +1.300
     - +1.300
     - +0.131
     - +0.131
   * - func fast
     - +1.690
     - +1.690
     - +0.038
     - +0.038
   * - shift slow
     - +1.234
     - +1.234
     - +0.261
     - +0.261
   * - shift typical
     - +1.816
     - +1.816
     - +0.121
     - +0.121
   * - shift fast
     - +2.152
     - +2.152
     - +0.030
     - +0.030

No worst path moved: the ECO's paths lie far from every mode's worst
endpoint. The worst hold path is still ADC A's ``event_index[0]`` to
train_control in shift at the fast corner.

Power and IR drop
-----------------

The release run gives the same power over the back-to-back trains as 1.1,
to 0.1 mW, and the same drop on VDD:

.. list-table:: Power at the typical corner and static IR drop, back-to-back trains, 1,093.5 to 1,227.5 us
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Release
     - Power (mW)
     - Clock (mW)
     - SRAMs (mW)
     - IR drop VDD
     - IR drop VSS
   * - 1.1 (its release run)
     - 258.2
     - 47.2
     - 39.4
     - 1.633% (19.6 mV)
     - 1.435%
   * - 1.2 (step 11)
     - 258.2
     - 47.2
     - 39.4
     - 1.633% (19.6 mV)
     - 1.437% (17.2 mV)

The two registers and twelve gates add well under 0.1 mW.

Testbench runs on releases 1.1 and 1.0
--------------------------------------

The sign-off list already holds twelve runs, the most it may, and a lap of
the write index takes 655 us of simulated time, so start_after_wrap runs
with the white-box runs outside it. Three new runs: start_after_wrap (R33),
and abort_overrun and abort_adc_reset, which sweep the pairing point around
an overrun abort and an abort by SOFT_RESET[1] as abort_pairing does for
the watchdog (R31).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - 1.0
     - 1.1
     - 1.2
   * - the twelve sign-off runs but those below
     - pass
     - pass
     - pass
   * - resets, reset_min, trigger, abort_pairing, core_reset_event
     - fail
     - pass
     - pass
   * - abort_overrun
     - fail
     - pass
     - pass
   * - abort_adc_reset
     - pass
     - pass
     - pass
   * - start_after_wrap
     - fail
     - fail
     - pass

``make errata-1.1`` requires exactly start_after_wrap to fail on the RTL of
1.1, and ``make errata-1.0-1.2`` exactly the seven runs above on that of
1.0. start_after_wrap fails with ``BENCH FAIL 10 errors`` on both, two for
each of its five wrap cases:

.. code-block:: text

   [1215838700] ERROR both sides after wrap 1: TRIGGER_DROPS 0x00010003 (1 starts, 3 drops),
     expected 0x00020002 (2 starts, 2 drops)
   [1872538700] ERROR A alone after wrap 2: TRIGGER_DROPS 0x00020006 (2 starts, 6 drops),
     expected 0x00030005 (3 starts, 5 drops)
   [1991338700] ERROR B alone after wrap 1: TRIGGER_DROPS 0x00020007 (2 starts, 7 drops),
     expected 0x00030006 (3 starts, 6 drops)
   [2522938700] ERROR train continuing across wrap 3 of A: TRIGGER_DROPS 0x00030008 (3 starts, 8 drops),
     expected 0x00040007 (4 starts, 7 drops)
   [2648838700] ERROR B alone after wrap 2 and a core reset: TRIGGER_DROPS 0x00030009 (3 starts, 9 drops),
     expected 0x00040008 (4 starts, 8 drops)

each after ``ERROR 1 expected trains never came out``. abort_overrun fails
on 1.0 with ``BENCH FAIL 2 errors``:

.. code-block:: text

   ERROR trigger paired in the cycle of the overrun abort, dropped without a start:
     TRIGGER_DROPS 0x00080005 (8 starts, 5 drops), expected 0x00070006 (7 starts, 6 drops)
   ERROR an output train came with none expected

abort_adc_reset passes on all three releases. No trigger can pair in the
cycle of an ADC reset abort or for about 40 cycles after it, because events
pair only while both ADCs are out of reset, so R31 never applied to this
cause. The run checks each point of its sweep against the outcome that the
Interface Specification now states (Reading and abort): held and dropped
before the abort, and from the abort cycle on not paired, with A's lone
event counted. The drop checks of start_after_wrap, the start one cycle
after the overrun abort, and abort_adc_reset were each seen to fail on a
broken copy of the 1.2 RTL (the drop rule removed, a start blocked one cycle
after an abort, drops not counted while a side is in reset); those copies
were not kept.

Simulated time and wall time with four threads: start_after_wrap 2.65 ms
in 8.5 s, abort_overrun 1.24 ms in 5.5 s, abort_adc_reset 1.46 ms in 6.2 s.

Extra DRC decks
---------------

The kit's extra decks (0 to 5) run in any sign-off DRC run that is not a
release run, beside the main rules and density. Each run below used a
scratch copy of its release's configuration that names a copy of the GDS
and DEF, so that no later build could overwrite them under the run. The
copy of 1.1 is the GDS of the release (its DEF has the release's MD5,
e6cad21a). The GDS of 1.2 that the release clone built differs from the
copy only in the time stamps of its 559 library and cell headers.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - Layout
     - Result
     - Wall time
     - Beside it
   * - 1.1
     - drc passed: 863 KLayout rules and density, 0 counted markers; the
       1,014 Pad.fR markers inside the kit's pad cells noted and not
       counted; GDS and database equal
     - 6,463 s (1 h 48 min), deck 0 last; largest process 11.2 GB
     - the ECO development of 1.2 (ECO stage, GDS and views, a 26-minute
       partial sign-off run, own checks), the first attempt on 1.2, and
       the first half of the release clone's CI
   * - 1.2, first attempt
     - stopped: its deck 0 was killed for want of memory 31 minutes in,
       when the release clone's CI started beside both runs
     - 
     - the run on 1.1 and the CI
   * - 1.2, second attempt
     - stopped: density and decks 1 to 4 had finished, and deck 0 was
       killed for want of memory 65 minutes in, beside the release run
     - 
     - the second half of the CI, the release clone's views and record
       run, and the release run; its processes were marked to be killed
       first should memory run out, which kept the release run whole
   * - 1.2
     - drc passed: 863 KLayout rules and density, 0 counted markers; the
       1,014 Pad.fR markers inside the kit's pad cells noted and not
       counted; GDS and database equal
     - 6,450 s (1 h 48 min), deck 0 last; largest process 11.3 GB
     - the end of the release run (its LVS and own checks), then nothing;
       its processes were marked to be killed first

Neither run had the machine to itself for its whole length, as was
planned: each takes one to two hours, and the ECO and the release run went
on beside them. The third run on 1.2 ran alone from 26 minutes in.

Release run
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 46 14 34

   * - Step
     - Command
     - Commit
     - Result
   * - 8
     - ``env -i PATH=$PATH HOME=(empty) .ci/run`` in a fresh clone with an
       empty ``build/``
     - 754ab52
     - 56 of 56 steps passed in 43 min; the filled DEFs of all three
       releases have the MD5 of the working copy's (9c091cbc, e6cad21a,
       c5379f31)
   * - 9
     - ``make ECO=2 views THREADS=6``, same clone
     - 754ab52
     - GDS and views of 1.2 in 16 min; the abstract and models equal
       ``views/1.2``
   * - 10
     - ``signoff run signoff/bpm_top_eco2.toml --only bench,size,placement,
       routing,power,slack,constrained,exceptions,frozen --record -j 6``,
       same build
     - 754ab52
     - 9 groups passed in 13 min; the 14 figures of 1.2 committed as
       47518f3
   * - 11
     - ``make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release``,
       same clone
     - 47518f3
     - SIGNOFF PASS at the release bars for ``signoff/bpm_top_eco2.toml``,
       nothing pending: 32 groups passed, levels and faults N/A; then every
       own check of 1.2 passed (61 min in all)

The commits between 754ab52 and 47518f3 change the record alone, so step
11 found every stage of the clone current. ``make signoff`` signs off the
newest release by default: this run signed off release 1.2 alone, with its
configuration ``signoff/bpm_top_eco2.toml`` and then the own checks of
1.2. Releases 1.0 and 1.1 keep their own release runs (run records Release
1.0 and Release 1.1), and 1.1 was rebuilt to the same filled DEF.

Excerpt of the sign-off report of step 11 (group lines, in the order they
finished)::

   signoff 1.6d: bpm_top_eco2 (block, ihp-sg13g2)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  placement    3 of 3 items passed, 113 s
   PASS  structure    7 of 7 items passed, 118 s
   PASS  crossings    10 of 10 items passed, 190 s
   PASS  antenna      1 of 1 items passed, 263 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  bench        18 of 18 items passed, 366 s
   PASS  grid         11 of 11 items passed, 366 s
   PASS  coverage     3 of 3 items passed, 448 s
   PASS  parasitics   3 of 3 items passed, 495 s
   PASS  electrical   19 of 19 items passed, 496 s
   PASS  slack        36 of 36 items passed, 502 s
   PASS  corners      12 of 12 items passed, 503 s
   PASS  frozen       7 of 7 items passed, 597 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  constrained  19 of 19 items passed, 899 s
   PASS  exceptions   3 of 3 items passed, 899 s
   PASS  clocks       19 of 19 items passed, 899 s
   PASS  sdc          25 of 25 items passed, 899 s
   PASS  routing      5 of 5 items passed, 2030 s
   PASS  power        6 of 6 items passed, 2125 s
   PASS  macros       15 of 15 items passed, 2188 s
   PASS  gatesim      24 of 24 items passed, 2249 s
   PASS  drc          3 of 3 items passed, 2305 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 2404 s
   PASS  mutants      3 of 3 items passed, 2433 s
   PASS  rtl          7 of 7 items passed, 2619 s
   PASS  lvs          25 of 25 items passed, 3465 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bpm_top_eco2: 32 passed; not applicable: levels, faults

and of the own checks that followed it::

   PASS bench-probes
   PASS scan-flush NETLIST_DB=build/eco2/pnr/10_route.odb
   PASS equiv-layout
   PASS reset-check
   PASS clock-report CLOCK_DB=build/eco2/pnr/10_route.odb CLOCK_SPEF=build/eco2/views/bpm_top.spef
   PASS hold-report HOLD_DB=build/eco2/pnr/10_route.odb HOLD_SPEF=build/eco2/views/bpm_top.spef
   PASS tm2-check
   PASS views-check

LVS compared 339,056 instances, 174,913 nets and 57 ports. ``make ECO=2
views`` in the same clone afterwards found every view current.

What was not run
----------------

- The sign-off command does not run the five runs outside its list; they
  run in ``make ECO=2 bench-probes``, in CI and in ``make signoff``.
- An overrun at the specified ADC rate is not exercised; abort_overrun
  runs both ADCs at 10 ns, as the faults run does.
- Hold repair of the ECO's nets had nothing to repair, so no ECO hold
  buffer has been placed and routed yet.
- abort_pairing, from release 1.1's testbench, expects the train after an
  abort to start at ADC B's mark of the second pulse, one sample early. The
  check cannot see it, because that train aborts at bunch 0. It is left as
  it is.
- Releases 1.0 and 1.1 were not signed off again at the release bars; the
  release run signs off 1.2, and 1.1 was rebuilt to the same filled DEF.
