Release 1.0
===========

This run signed off release 1.0: the layout with the trial-tapped SRAM
clocks (run record Early SRAM clocks and placement density), its GDS and
its hand-off views, at the release bars with nothing pending.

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
     - ``make signoff THREADS=8 SIGNOFF_CORES=10
       SIGNOFF_FLAGS="--release --record"`` in a fresh clone
     - cd78927
     - flow, GDS and views built in 24 min and every own check passed; the
       sign-off command refused the flags
   * - 2
     - ``signoff run signoff/bpm_top.toml --only bench,size,placement,
       routing,power,slack,constrained,exceptions --record -j 10``, same
       build
     - cd78927
     - 8 groups passed, figures committed as 9f9bdef
   * - 3
     - ``make signoff THREADS=8 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release``,
       same build
     - 9f9bdef
     - stopped after electrical failed (below)
   * - 4
     - ``make views THREADS=8`` in a fresh clone with an empty ``build/``
     - 607df96
     - flow, GDS and views built in 24 min; DEF, abstract and models
       equal to the working copy's build of the same commit
   * - 5
     - ``signoff run ... --only bench,size,placement,routing,power,slack,
       constrained,exceptions --record -j 6`` on the working copy's build
     - 607df96
     - 8 groups passed, figures committed as ccc695b
   * - 6
     - ``make signoff THREADS=8 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release``
       in the clone of step 4
     - ccc695b
     - SIGNOFF PASS at the release bars, 31 groups passed, nothing pending; every own check passed (65 min)

The first step stopped with ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``. A release
compares its figures with ``runs/signoff.csv`` and cannot write it, so each
layout's figures were recorded by the groups that own them, and committed,
before its release run.

The release run of step 3 failed one group, electrical (17 of 19):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 361 s
         fail slew/func/slow_1p08V_125C: 9 pins over; worst
         u_results.g_port[1].staged_data[37]$_DFF_P_/RESET_B 2.59 ns (at most 2.507)

The nine pins hang on one repair buffer (``rebuffer3582``, sg13g2_buf_1,
0.3 pF load limit) whose net runs 800 um from result staging into the
centre column. Placement estimated its load at 0.27 pF and global routing
at 0.31 pF, but extraction gave 0.41 pF, beyond the buffer's tables, which
the sign-off timer extrapolates to a 2.56 ns slew. The layout tool's timer
read 0.30 ns on the same SPEF, so repair never saw the miss. Commit 607df96
keeps 30% of each load limit in hand in electrical repair and repairs the
loads once more on the global routes. It added 938 buffers and resized 280
cells at global routing, and cost 0.065 ns of setup slack (0.408 to
0.343 ns), which moved the worst path into engine 0's LMS multiplier. The
same layout timed by OpenSTA with its extracted SPEF has no slew or load
miss beyond the output pads' board load. The run was stopped after this
failure, so its power, IR, LVS and DRC groups did not run.

Steps 4 to 6 are the release. Step 4 built everything from RTL to the GDS
and the views in a fresh clone, step 5 recorded the figures on the working
copy's build of the same commit (its DEF has the same MD5 sum), and step 6
found every stage of the clone current, since the commits after 607df96
touch no input of the flow, and ran the whole sign-off command at the
release bars and then the own checks.

A release run of over 10,000 cells leaves out the kit's extra DRC decks.
They ran in a sign-off DRC run of their own on the GDS of the same clone,
at the bars of an ordinary run (``signoff run signoff/bpm_top.toml --only
drc -j 4``, started beside the release run); its result is given in the
section Extra DRC decks below.

Sign-off report
---------------

.. code-block:: text

   signoff 1.6d: bpm_top (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 112 s
   PASS  bench        18 of 18 items passed, 192 s
   PASS  crossings    10 of 10 items passed, 274 s
   PASS  parasitics   3 of 3 items passed, 316 s
   PASS  coverage     3 of 3 items passed, 317 s
   PASS  electrical   19 of 19 items passed, 318 s
   PASS  corners      12 of 12 items passed, 322 s
   PASS  slack        36 of 36 items passed, 324 s
   PASS  placement    3 of 3 items passed, 327 s
   PASS  equiv        6 of 6 items passed, 386 s
   PASS  antenna      1 of 1 items passed, 396 s
   PASS  grid         11 of 11 items passed, 445 s
   PASS  exceptions   3 of 3 items passed, 576 s
   PASS  constrained  19 of 19 items passed, 585 s
   PASS  clocks       19 of 19 items passed, 585 s
   PASS  sdc          25 of 25 items passed, 586 s
   PASS  macros       15 of 15 items passed, 870 s
   PASS  power        6 of 6 items passed, 944 s
   PASS  gatesim      24 of 24 items passed, 994 s
   PASS  routing      5 of 5 items passed, 1123 s
   PASS  ir           2 of 2 items passed, 1244 s
   PASS  mutants      3 of 3 items passed, 1325 s
   PASS  rtl          7 of 7 items passed, 1904 s
   PASS  drc          3 of 3 items passed, 2465 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 1014 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          25 of 25 items passed, 3645 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bpm_top: 31 passed; not applicable: frozen, levels, faults

Timing
------

.. list-table:: Worst slack in sign-off timing (ns, extracted, 5% OCV)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Check
     - func slow
     - func typ
     - func fast
     - shift slow
     - shift typ
     - shift fast
   * - setup
     - +0.343
     - +1.300
     - +1.690
     - +1.234
     - +1.816
     - +2.152
   * - hold
     - +0.279
     - +0.131
     - +0.038
     - +0.264
     - +0.126
     - +0.031

TNS is 0 in every mode and corner, over 83,218 timed endpoints. The five
worst paths of each kind:

.. list-table:: Five worst setup paths (func, slow)
   :header-rows: 1
   :widths: 12 58 30

   * - Slack (ns)
     - Path
     - Class
   * - +0.343
     - ``u_engine0.cycle[2]`` through the operand select to
       ``u_engine0.u_update.u_multiplier.low_product[26]``
     - within domain, core_clk
   * - +0.358
     - the same to ``low_product[27]``
     - within domain, core_clk
   * - +0.363
     - the same to ``low_product[32]``
     - within domain, core_clk
   * - +0.366
     - the same to ``low_product[29]``
     - within domain, core_clk
   * - +0.397
     - result SRAM bank 1 ``A_DOUT`` to ``u_results.read_hold[1][37]``
     - SRAM read, core_clk

.. list-table:: Five worst hold paths (any mode and corner)
   :header-rows: 1
   :widths: 12 14 44 30

   * - Slack (ns)
     - Mode, corner
     - Path
     - Class
   * - +0.031
     - shift, fast
     - ``u_adc_capture_b.event_index[5]`` to
       ``u_train_control.event_index_q[1][5]``
     - crossing data, timed on one clock in shift
   * - +0.034
     - shift, fast
     - ``u_adc_capture_a.write_gray[10]`` to
       ``u_reader_a.u_pointer_sync.sync_stage1[10]``
     - crossing data, timed on one clock in shift
   * - +0.035
     - shift, fast
     - ``u_adc_capture_a.event_index[0]`` to
       ``u_train_control.event_index_q[0][0]``
     - crossing data, timed on one clock in shift
   * - +0.038
     - shift, fast
     - ``write_gray[12]`` to ``sync_stage1[12]``, reader A
     - crossing data, timed on one clock in shift
   * - +0.038
     - func and shift, fast
     - ``u_engine0.memory_data0[3]`` to tap SRAM 0 of engine 0
       (``A_DIN[3]``)
     - SRAM pin

In shift every clock comes from the core_clk pad, so the ADC-to-core
crossings, which func mode bounds as exceptions, are timed there as paths
within one clock, and they hold the fast corner's worst hold slack.

Hold buffers
------------

``make hold-report`` on the routed database with the extracted parasitics
of ``make views``. Each of the 1,160 buffers takes the class of the worst
hold path through it at the corner named; the standard-cell area is
2,696,135 um2, so the 2% budget is 53,923 um2.

.. list-table:: Hold buffers by corner and class (count, area, share of the standard-cell area)
   :header-rows: 1
   :widths: 20 27 27 26

   * - Class
     - slow
     - typical
     - fast
   * - within domain
     - 98, 1,457 um2, 0.054%
     - 92, 1,381 um2, 0.051%
     - 87, 1,299 um2, 0.048%
   * - crossing
     - 0
     - 0
     - 0
   * - SRAM pin
     - 281, 4,248 um2, 0.158%
     - 496, 7,573 um2, 0.281%
     - 395, 5,616 um2, 0.208%
   * - scan shift
     - 781, 10,676 um2, 0.396%
     - 572, 7,426 um2, 0.275%
     - 678, 9,466 um2, 0.351%
   * - total
     - 1,160, 16,380 um2, 0.608%
     - the same
     - the same

.. list-table:: Worst hold path through a buffer of each class
   :header-rows: 1
   :widths: 18 27 27 28

   * - Class
     - slow
     - typical
     - fast
   * - within domain
     - +0.549 ns, ``adcb_data[9]`` to ``u_adc_capture_b.sample_word[21]``
     - +0.667 ns, the same path
     - +0.666 ns, ``adca_data[0]`` to ``u_adc_capture_a.low_half[0]``
   * - crossing
     - none
     - none
     - none
   * - SRAM pin
     - +0.294 ns, ``u_engine0.memory_data0[15]`` to engine 0 tap SRAM 0
       ``A_DIN[15]``
     - +0.185 ns, the same path
     - +0.161 ns, ``u_reader_b.read_addr[1]`` to FIFO B ``B_ADDR[1]``
   * - scan shift
     - +0.279 ns, ADC B ``write_gray[10]`` to reader B's
       ``sync_stage1[10]``
     - +0.137 ns, the same on ADC A
     - +0.034 ns, the same on ADC A

No hold buffer lies on a crossing, since every crossing in func mode is
bounded without a hold check, and the crossing data in shift counts as scan
shift.

Clocks
------

``make clock-report`` with the extracted parasitics, each mode and corner in
a session of its own. Skew is within a domain and edge, SRAM clock pins
included; insertion is from the clock pad.

.. list-table:: Skew and largest insertion delay (ns), func, slow / typical / fast
   :header-rows: 1
   :widths: 22 39 39

   * - Domain
     - Skew
     - Insertion
   * - core_clk rise
     - 0.427 / 0.290 / 0.227
     - 2.387 / 1.573 / 1.115
   * - core_clk fall (forwarding register)
     - 0
     - 3.047 / 2.118 / 1.569
   * - adca_clk rise; fall
     - 0.272 / 0.175 / 0.115; fall at most 0.024
     - 1.746 / 1.124 / 0.754; fall 2.306 / 1.618 / 1.215
   * - adcb_clk rise; fall
     - 0.056 / 0.051 / 0.069; fall at most 0.020
     - 1.525 / 0.998 / 0.702; fall 2.335 / 1.645 / 1.231
   * - out_clk_int
     - 0.077 / 0.051 / 0.043
     - 2.419 / 1.586 / 1.108
   * - ring_clk
     - 0.096 / 0.069 / 0.052
     - 1.391 / 0.906 / 0.628

Shift mode has the same skews. Its insertion delays are the same for
core_clk, up to 2.730 ns for the ADC trees (adcb_clk fall, slow) and lower
for the output and ring trees. Every figure is within the 0.6 ns skew and
3.5 ns insertion limits.

Power and IR drop
-----------------

The sign-off power group read 67.0 mW at the typical corner over the
workload run (clock trees 14.8, sequential 35.1, combinational 3.5, pads
10.0, SRAMs 3.5, leakage 0.03 mW), with 100% of 628,369 pins annotated. The
activity comes from a run without cell delays, so glitch power is left out,
and the workload spends most of its 1.24 ms loading taps through the ring,
so the figure is an average over a mostly idle chip. Static IR drop is
0.537% (6.45 mV) on VDD and 0.489% (5.87 mV) on VSS against the 3% limit,
with ideal supplies at the eight TopMetal2 pad pins of each rail; the IO
supplies feed no logic cell and were not analysed.

The die-area goal of the frozen outline passed at 9,036,036 um2 (at most
9,040,000), and the record check held all 14 recorded figures within their
tolerance of ``runs/signoff.csv``.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - View
     - Size
     - Read-back (``make views-check``)
   * - ``bpm_top.gds``
     - 470 MB
     - KLayout: one top cell, box 3006 x 3006 um, equal to the die
   * - ``bpm_top.v``
     - 35 MB
     - OpenSTA links it against the kit Liberty: 338,683 instances,
       53 ports, no warning
   * - ``bpm_top_pg.v``
     - 44 MB
     - OpenROAD links it against the kit LEF: 57 ports, no warning
   * - ``bpm_top.spef`` (the kit's nominal RC corner)
     - 287 MB
     - OpenSTA: every driver with a load annotated (66 drivers without a
       load have no parasitics)
   * - ``bpm_top_func.sdc``, ``bpm_top_shift.sdc``
     - 20 kB, 13 kB
     - OpenSTA on the routed netlist: 6 and 1 clocks, no object unmatched
   * - ``bpm_top.lef``
     - 65 kB
     - OpenROAD: outline equal to the die, 57 pins for 57 ports, each a
       bond pad on TopMetal2
   * - ``bpm_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 197, 193, 193 kB
     - OpenSTA and synthesis read each; 282 arcs at each corner agree with
       full timing of the ports within 5 ps or 1%

``make views-check-bad`` was not part of the release run. CI ran it on the
same layout (commit ccc695b) and every check failed on its bad case, as it
must. The
sign-off rebuilt check held the committed abstract and models equal to the
ones built in this run (4 of 4).

What failed or went unchecked
-----------------------------

- The first step's flags were refused, as above; the record and the release
  are two runs on one build.
- The timing models are written by the layout tool's timer and compared
  with full timing in the same timer. OpenSTA reads the ADC data hold up
  to 9 ps later at the slow corner on the same netlist and SPEF (12 to
  19 ps on the layout of cd78927), so against sign-off the models are that
  much optimistic on ADC hold. The integration notes tell the board
  designer to add 10 ps.
- The FIFO read clocks lead their read registers by 0.17 to 0.18 ns in the
  extracted timing, below the 0.2 ns aimed at (run record Early SRAM clocks
  and placement density); their read slack is +0.42 ns or more.
- The load margin that fixed the slew miss is a fixed share of every limit.
  It cost 0.065 ns of setup slack and 938 buffers. Nets whose extracted
  load exceeds the estimate by more than 43% would still not be seen by
  repair; the sign-off electrical check is what catches them.

Extra DRC decks
---------------

``signoff run signoff/bpm_top.toml --only drc -j 4`` on the release run's
GDS passed in 118 minutes (SIGNOFF PARTIAL, as with any ``--only`` run):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7053 s
   deck | ran 863 KLayout rules, density; 0 counted markers

It ran the kit's main and extra decks 0 to 5 and the density rules with
0 counted markers, and noted the same 1,014 Pad.fR markers inside the
kit's IO cells without counting them.
