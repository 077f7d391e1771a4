===============
Design review
===============

Before design work started, the architecture was read against the
requirements alone, and concrete cases were worked through it step by step:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards, with
its budgets computed again. Only faults that a failing case could show were
kept. Every fault below was fixed in the architecture before the RTL. Each is
covered by a testbench run (named by its ``+test`` argument) or by a flow
run, and the last column says whether that run has been made and passed.

Rows R29 to R33 are faults found in release 1.0 by reading its RTL
against the Interface Specification. R29 to R32 are fixed by the
functional ECO of release 1.1, and R33 by that of release 1.2 (Design
Specification, section Functional ECO).

Rows R34 to R37 come from the review of the plan of release 2.0 (Design
Specification, section Release 2.0), read against the requirements, the
Design Specification, the integration notes, the RTL of release 1.2 and the
kit's Liberty before any of it was built. Their figures marked as estimates
are the review's own.

Rows R38 to R40 are reset faults that releases 1.0 to 1.2 share, found
by simulating their RTL against the Interface Specification. Release 2.0
mends them in the RTL, and its layout is built with the mends.

Every testbench run listed passes, and the workload run prints
``FIGURE bunch_cycles 12.5``. The layout figures come from the first full
pass to the GDS (run record First full pass to the GDS) unless a row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 7 22 22 22 23

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - Each ADC domain decided on its own trigger. An edge inside one
       synchronizer's aperture marks sample s on one side and s+1 on the
       other, and a glitch seen by one ADC pairs X of one train with Y of
       another until reset.
     - Two-bit event count with each mark, one train_control that pairs the
       sides and decides for both planes, start rounded to each ADC's slot
       grid, trig high and low for 60 ns, mark mod 4 in STATUS.
     - Bench ``trigger``: trig edge swept across one ADC period, a short
       glitch, back-to-back trains with one ADC lagging.
     - Passes.
   * - R2
     - high
     - A trigger held during a train started at T2 - P, long overwritten
       when the running train ended (333 samples lost at P = 100, 10 us
       into a train).
     - A held train starts only if its first sample follows the running
       train's last and is still in the FIFO, otherwise it is dropped and
       counted.
     - Bench ``trigger``: second trigger at the spacing limit and one sample
       under it, outcome and counter checked.
     - Passes.
   * - R3
     - medium
     - An offset capped at 240 samples gives 4.8 us of history, not 5 us.
     - Offset up to 250 samples, with the start latency derived in the
       Design Specification.
     - Bench ``trigger``: train at offset 250 with the largest rounding,
       oldest sample's result against the model.
     - Passes.
   * - R4
     - medium
     - A 7-bit sequence in the FIFO word repeats one lap later at the same
       address, so an overrun is never seen.
     - The word carries write index bits 14:8.
     - Bench ``faults``: forced overrun is flagged.
     - Passes.
   * - R5
     - high
     - A soft ADC reset mid-train drops the synchronized pointer to 0 and the
       reader takes 116 stale words. A stopped ADC clock stalls one plane
       for good and blocks every later trigger.
     - ADC reset state and a 64-cycle pointer watchdog abort the train in
       both planes, mark the buffer and set STATUS. The reader restarts from
       the synchronized pointer. Reset lengths cover it.
     - Bench ``faults``: ADC clock stopped and ADC reset mid-train. Bench
       ``reset_min``: ADC reset at eight phases of a pointer crossing. Bench
       ``resets``: access in the first cycle after each reset.
     - Passes.
   * - R6
     - high
     - A shifted 1 in a soft-reset bit or a toggling synchronizer stage
       resets a whole domain during shift, and the chains unload zeros.
     - In test_mode every reset synchronizer is bypassed to rst_n and the
       soft resets are gated off. rst_n is held high during shift.
     - Scan shift simulation through every chain with patterns that set
       every soft-reset bit.
     - Passes on the placed netlist: all 16 chains shift their patterns, the
       four soft-reset bits read 1 mid-shift and no reset net leaves 1 (the
       run record Scan flush of the placed design at LANES 3). The routed
       netlist is not run yet.
   * - R7
     - high
     - c was recomputed only when taps 4 to 11 changed. After a write to m
       every later amplitude was wrong. A set change mid-train mixed two sets'
       c.
     - Configuration shadowed at train start, c recomputed after any write
       to m or a tap, no start on a stale c.
     - Bench ``config``: m written between trains, amplitudes against the
       model, tap set changed during a train, and position thresholds apart
       in back-to-back trains, where the next train starts before the
       position unit takes the last bunch of the one before.
     - Passes.
   * - R8
     - medium
     - (E0 - E1)/(E0 + E1) leaves 16 bits for opposite signs (40 and -38
       give 39), divides by zero when they cancel, and a 16-step divider
       misses the 12-cycle slot.
     - Saturation to 32767, 0x8000 at or below a sum threshold, saturated
       intensity, four division lanes that together take a bunch every 8.2
       to 8.7 cycles.
     - Bench ``config``: empty slots, opposite signs, zero sum, full scale,
       against the model. Bench ``workload``: sustained rate.
     - Passes.
   * - R9
     - medium
     - LMS for the last bunches of a train needs residuals after the train,
       and a write-back plus re-reads does not fit one free slot, so the next
       pilot bunch sees half-updated taps.
     - Bunches whose window passes the train's end are skipped and counted,
       pending updates are cleared at the end, and an update with its c
       finishes before the lanes read the set again.
     - Bench ``lms_edges``: pilot bunches at 247, 248 and 255 (the last that
       fits at LANES = 3 and the two after it), two pilot bunches at the
       minimum spacing and one under it. Bench ``pilot``.
     - Passes.
   * - R10
     - medium
     - With trains back to back there is no time between trains, and a tap
       access that waits for one blocks the ring for good.
     - Tap reads take a free SRAM cycle, tap writes are posted, and an
       engine adds a 13th cycle to a slot when it must.
     - Bench ``ring``: tap reads and writes during back-to-back trains,
       later ring accesses complete.
     - Passes.
   * - R11
     - high
     - The core was sized from pre-scan cells. Scan flops, trees, repair and
       hold cells give about 75% utilization, 77% local density with
       halos.
     - The core is sized from the netlist with every flop at its scan twin
       and 8% for trees, repair and hold cells, at 66%. The outline is fixed
       at RTL freeze.
     - Utilization of the floorplan check in CI on the placed design, and
       of the routed pass.
     - The first routed pass filled 64.9% of its core. The outline was then
       fixed at a 3006 um die, where the routed layout fills 65.9%.
   * - R12
     - high
     - SRAM clock-to-output leaves about 0.2 ns at the slow corner, and none
       where a read register sits across a blocked channel or the SRAM clock
       is late.
     - Read registers fixed at the pins, SRAM clocks 0.2 to 0.4 ns early,
       each engine between its two SRAMs.
     - Placed and routed timing of every SRAM read path at the slow corner.
     - Met. In the sign-off timing of the first routed pass (extracted
       parasitics, func, slow corner) the worst read paths have +0.64 ns
       from the tap SRAMs, +0.56 ns from the FIFOs and +0.52 ns from the
       result SRAMs. At the frozen outline result SRAM bank 1's clock led
       its read registers by only 0.074 ns (+0.234 ns read slack). The
       clock stage now taps every SRAM by trial, and each SRAM's lead and
       read slack before and after are in the run record "Early SRAM
       clocks and placement density".
   * - R13
     - high
     - SRAM data inputs need about 1.0 ns of hold. Delay cells on 672 data
       pins take half of the 2% budget, all of it with the masks driven.
     - Masks tied high, FIFO writes launched on the falling edge, early
       SRAM clocks, the rest counted as the SRAM pin class (0.8%).
     - Hold-buffer report per corner and class after routing.
     - Met. On the routed database the SRAM pin class holds 0.16 to 0.27%
       of the cell area, depending on the corner that sorts the buffers,
       and all hold buffers 0.60% (make hold-report).
   * - R14
     - medium
     - The input pad falls in 0.68 to 0.94 ns but rises in 0.13 ns, so bits
       captured on the falling ADC edge miss hold by 0.1 to 0.6 ns.
     - Delay cells on the falling-edge bits (about 800 um2), short capture
       tree.
     - Hold in func at every corner on the adca_data and adcb_data paths.
     - Met. Sign-off timing of the routed pass gives the ADC data inputs
       +0.50, +0.63 and +0.71 ns of hold at the slow, typical and fast
       corners.
   * - R15
     - medium
     - Turned SRAMs have their Metal4 supply pins parallel to the Metal5
       stripes, which do not cross them, and the pins stay unconnected.
     - TopMetal1 straps with via stacks over turned SRAMs, Metal5 across
       unturned ones.
     - Supply connection check in CI, and the grid and macro checks of
       sign-off.
     - Met. The sign-off grid (11 of 11) and macro (15 of 15) checks pass
       on the routed pass.

Review of the changed plan
==========================

The plan changed after the RTL was written: LANES = 3, the gated out_clk_int,
the outline arithmetic, chains that start in the ADC domains, the staged tap
requests and the reset outcomes. These changes got the same review: the
changed plan and the interface specification were read against the
requirements alone, and the same kinds of cases were worked through them. The output clock window, the outline
and pad counts, the scan counts and the tap access path held. The faults
below were found. Rows marked as fixed name the run that must show it, and
the last column says whether it has.

.. list-table::
   :header-rows: 1
   :widths: 4 7 22 22 22 23

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R16
     - medium
     - A train waits while a c table is stale. At offset 243 after a weight
       write (247 after a tap write) the wait of 256 ns (77 ns) outlasts the
       start latency margin, and the oldest sample is overwritten.
     - A train starts at once. When its set's c is stale the engine
       computes the train's own c from its shadowed weights in the free
       SRAM cycles before bunch 0.
     - A trigger at offset 250 right after a weight write (run trigger), and
       tap and weight writes 62 to 185 ns before the marked sample (run
       train_writes).
     - Fixed. Both runs pass (signoff bench, 18 of 18).
   * - R17
     - medium
     - A trigger within OFFSET samples of an ADC reset starts a train on
       FIFO words from before the reset or never written. Usually the lap
       check aborts it, and in about one case in 128 the laps match and the
       train uses wrong samples.
     - A start before the first sample written since the side's reset is
       dropped and counted.
     - Run resets: a trigger soon after an ADC soft reset.
     - Fixed. Run resets passes (signoff bench, 16 of 16).
   * - R18
     - medium
     - A core reset during a buffer send frees both banks, and the next
       train can write the bank that is still being sent.
     - The write side never takes a bank being sent, and after a core reset
       it takes the other one.
     - Run resets: a core reset mid-send, then a train.
     - Fixed. Run resets passes (signoff bench, 16 of 16).
   * - R19
     - medium
     - At LANES = 3 every tap fits in SRAM 0, and SRAM 1 of each engine is
       placed but never enabled: four macros without a function.
     - Spread the lanes over both SRAMs (lane 2 in SRAM 1), so both are read
       in every lane cycle.
     - Placement and the engine unit tests.
     - Fixed. The first ceil(LANES/2) lanes read SRAM 0 and the others
       SRAM 1. The engine unit bench passes at LANES 3, 7 and 8, and every
       top-level run passes.
   * - R20
     - low
     - An update started by bunch 247 at LANES = 3 is final only in slot
       255 and has no slot left for its write-back. It is dropped and not
       counted.
     - An update starts only if n + 3 x LANES <= 255, and one that finds no
       write-back slot is counted in LMS_SKIPS.
     - Run lms_edges: pilot bunches at 246 and 247.
     - Fixed. Run lms_edges passes (signoff bench, 16 of 16).
   * - R21
     - low
     - After a reset of one ADC side its count restarts while the other's
       does not, so with d = 0 the next trigger is dropped in three cases of
       four.
     - After a reset the first events of the two sides pair whatever their
       counts and set d.
     - Run resets: triggers after each ADC soft reset.
     - Fixed. Run resets passes (signoff bench, 16 of 16).
   * - R22
     - low
     - At a contiguous start with a new tap set, window 0 corrects bunch -1
       with the c of a set that did not predict it, and the error runs on
       for about nine bunches.
     - Such a start clears the line as a start after a gap.
     - Run config: contiguous trains with a set change.
     - Fixed. Run config passes (signoff bench, 16 of 16).

Second review of the plan
=========================

A second reading of the plan against the requirements found six cases. Each
held for the plan as first written. The table gives the outcome on the
design as it stands and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 7 22 22 22 23

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R23
     - high
     - Pairing by a fixed count difference breaks for good once one ADC
       side is reset alone, its clock stops across a trigger, or a trigger
       falls between the two reset releases.
     - Already in the specification (R21): after a reset the first events
       pair whatever their counts, and a lone event is dropped after 64
       cycles.
     - Run pairing: an ADC A soft reset alone, ADC B's clock stopped across
       a trigger, and a trigger seen by one side between the releases, each
       followed by bit-exact trains.
     - Passes.
   * - R24
     - medium
     - A register write during a train changes c or the taps under it. A
       weight write was already safe, since the train keeps the c it took.
       A tap write to the running set was used from the next lane pass.
     - A ring tap write to the set of the running train is refused and
       sets STATUS[12].
     - Run train_writes: a weight write at bunch 100, a tap write to the
       running set (refused, taps read back unchanged) and one to an idle
       set (used by the next train).
     - Fixed. Passes.
   * - R25
     - medium
     - At offset 250 the rounding to the slot grid puts S up to 253 samples
       before the mark, which leaves a start latency of under four samples.
     - None needed. The start latency derived in the plan leaves 8.8 ns,
       and no rounding change was made.
     - Run pairing: 16 offset 250 trains with rounding 3 and the later
       side's mark almost one sample behind, over 16 trigger phases. A probe
       that shortens the ADC periods after the mark first overran with
       about 9 to 12 ns taken away.
     - Passes.
   * - R26
     - medium
     - A tap or weight write just before a trigger left the c table stale,
       and the train waited about 40 cycles and lost its first samples.
     - Same as R16.
     - Run train_writes: tap and weight writes 62 to 185 ns before the
       marked sample at offset 250.
     - Fixed. Passes.
   * - R27
     - low
     - With no free SRAM cycle in a busy train, a ring tap access would
       wait for the end of the train. Unlimited 13-cycle slots for c jobs,
       on the other hand, let the ADC overtake the reader at high offsets.
     - Tap jobs already took a 13th cycle of a slot. A c job now takes one
       only after three 12-cycle slots, so slots average at most 12.25
       cycles.
     - Run train_writes: tap read, write and read-back during an offset 100
       train at the minimum frame gap, and weight writes early in offset
       250 trains. The engine unit bench measures 12.25 cycles a slot.
     - Fixed. Passes.
   * - R28
     - low
     - It was open whether a pilot bunch that can not start an update is
       still predicted.
     - Already specified: it adds to the line and is counted in LMS_SKIPS,
       and a new set is written back whole in the slot of a bunch that
       adds nothing, so no lane reads a half-written set.
     - Run train_writes: pilot bunches at slots 0 and 21, and at 0 and 5.
     - Passes.
   * - R29
     - high
     - Release 1.0: a train that ends normally, and a trigger that pairs
       33,792 samples later (1024 + 2^15, about 676 us) with the same
       offset and slot phase. S_new = S_run + 1024 modulo 2^15, so the new
       train was taken as contiguous: the readers skipped samples S to S+3
       and the engines kept the line of 676 us before, and 129 of 768
       words came out wrong, in bunches 0 to 50.
     - A train is contiguous only if it is paired before the write index
       of either side reaches S_new + 512 (Interface Specification,
       section Contiguous trains). Patch 1 of release 1.1.
     - Run trigger, last part: trains at offset 250 paired 1024 samples
       after the last start and after it ended, then one a whole lap of
       the index later, which must equal a fresh train.
     - Fixed in 1.1. Fails on 1.0 (``make RELEASE=1.2 errata-1.0``), passes on 1.1.
   * - R30
     - medium
     - Release 1.0: a trigger pairs, STATUS reads marks A = 3 and B = 1,
       and SOFT_RESET = 0x4 clears STATUS[9:6] to 0 and 0, against the
       specification's "STATUS keeps its values".
     - The mark registers take the register file's reset. Patch 2.
     - Runs resets and reset_min check STATUS[9:6] after every soft reset,
       0xF and rst_n, no longer masked.
     - Fixed in 1.1. Fails on 1.0, passes on 1.1.
   * - R31
     - low
     - Release 1.0: with a train running and none held, a trigger pairs
       in the cycle in which a watchdog abort rises. It was held and
       started about two cycles after the abort, so one train too many was
       sent and TRIGGER_DROPS was one short.
     - A trigger paired in the cycle of an abort is dropped and counted,
       and the conflicts table has the row. Patch 3.
     - White-box run abort_pairing (``make RELEASE=1.1 bench-probes``): the
       pairing swept from 4 cycles before to 2 after a watchdog abort,
       with exactly one point in the abort cycle. From release 1.2 on,
       abort_overrun sweeps it from 4 cycles before to 4 after an overrun
       abort (ADCs at 10 ns, so that a reader falls 256 samples behind),
       and abort_adc_reset from 4 before to 4 after an abort by
       SOFT_RESET[1], where no pairing can occur from the abort cycle on
       and the lone event must be counted.
     - Fixed in 1.1. abort_pairing and abort_overrun fail on 1.0 and pass
       on 1.1 and 1.2. abort_adc_reset passes on all three, since 1.0
       already meets its outcome.
   * - R32
     - low
     - Release 1.0: SOFT_RESET = 0x4 while both ADCs run, and ADC A's
       event toggle flips to be sampled at the first core edge after the
       release. The event synchronizer and the toggle reference restarted
       from 0, the event was never seen, B's event was dropped alone after
       64 cycles, and no train started.
     - The event and reset-state synchronizers, the toggle reference and
       adc_live_q take the register file's reset, so they follow the ADCs
       through a core reset. Every event from the last two cycles of the
       reset on is taken. Patch 4.
     - White-box run core_reset_event: A's event sampled at each edge from
       4 before to 5 after the release.
     - Fixed in 1.1. Fails on 1.0, passes on 1.1.
   * - R33
     - medium
     - Both releases: a trigger at offset 250 whose start index S lies
       before a wrap of the 15-bit write index W, with W below 256 after
       the wrap (for example W = 184, S = 32,699). The test for a start
       before the first sample since the ADC reset (W below 256 and
       (W - S) mod 2^15 above W) also holds in the first 256 samples of
       every lap, so the trigger is dropped and counted. About 0.8% of
       triggers at offset 250 are lost this way.
     - A flag per side records that W has passed 255 since that side's
       ADC reset. It falls while the ADC is in reset and takes the register
       file's reset, so core resets keep it, and the start test applies
       only until it is set. Patch 1 of release 1.2, two new registers.
     - Run start_after_wrap (``make RELEASE=1.2 bench-probes``, 2.65 ms of
       simulated time): triggers over four laps with both sides wrapping
       together (P = 250, S = 32,699 and 32,702), A alone (S = 32,767), B
       alone (P = 100, S = 32,706), a held train continuing across A's
       wrap, and B after a core reset, each of which must start a train
       equal to the model without a count. Starts before index 0 after
       rst_n and after ADC soft resets must still be dropped and counted.
     - Fixed in 1.2. Fails on 1.0 and 1.1 (``make RELEASE=1.2 errata-1.1``), passes on
       1.2.
   * - R34
     - medium
     - Bank gates whose test enable is test_mode or scan_en are open in
       capture as well as in shift. Once the enable multiplexers go, a
       stuck-at fault on a bank's enable, its AND with the engine's enable
       or its enable register (for example the 72 flops of a prediction-line
       column, enable high 2 cycles in 12) corrupts every amplitude in
       operation but changes no captured value, so the enables of about
       11,800 flops escape scan test. In 1.2 the same enables drove
       multiplexer selects and were observable.
     - A bank gate's test enable is scan_en alone, so it is open in shift
       and follows its enable in capture. Only gates that must run in
       capture keep test_mode: the out_clk gate, and the engines' own
       activity gates, which the testbench's ring run needs running while
       test_mode is high to keep every output equal to 1.2. Inside an engine
       a bank's gate enable is its bank enable ANDed with the engine's
       activity enable or test_mode, so in capture it follows the bank
       enable.
     - Netlist query of the routed design listing each clock gate's
       test-enable source, which fails on any gate but the out_clk gate
       driven by test_mode (the out_clk and engine gates must have it); a
       capture simulation (test_mode 1, scan_en 0)
       in which a bank whose enable is low holds its value; scan flush
       through every chain.
     - Done on the layout of 2.0 (run record Closure of Release 2.0):
       ``make gate-test-enable`` passes with 833 bank gates on scan_en
       alone and fails on a bank gate tied to test_mode; ``make
       capture-hold`` passes (0 of 12,005 loaded registers changed behind
       the gates whose enable was low) and fails on that tied gate; scan
       flush passes through all 16 chains. All run in CI.
   * - R35
     - medium
     - A saving of 25% of 258.2 mW would be 64.6 mW, but gating saves only
       a holding flop's clock-pin energy (about 0.021 pJ a cycle) on the
       about 11,800 flops that qualify, plus their share of the leaf tree:
       about 36 + 18 - 3 = 51 mW, or 20% (estimate). A fixed 25% cannot be
       met.
     - The power goal is set from the per-bank analysis, with the Liberty
       clock-pin energies and the measured leaf share, and no fixed
       percentage.
     - ``make bank-activity`` on release 1.2 (Register Bank Activity):
       12,057 flops in 54 banks behind 837 gates, 49.3 mW expected over the
       trains, goal 210 mW. Power by part over the trains on the baseline
       and on 2.0 against the expected saving per bank group.
     - Done: over the trains 2.0 draws 184.91 mW against the baseline's
       258.55 mW (clock trees 47.15 to 32.17, registers 123.69 to 67.45),
       73.6 mW less where the analysis expected 49.3 mW (run record Closure
       of Release 2.0).
   * - R36
     - medium
     - ``make RELEASE=1.1 views`` would extract c60d951, whose Makefile has
       no RELEASE variable and builds 1.0 without ECO=1, so it would write
       release 1.0's views under the name of 1.1 with no error (the
       abstract of 1.1 differs from 1.0's in Metal blockages).
     - A table in the Makefile gives each release's commit and selector
       (1.0 ccc695b none, 1.1 c60d951 ECO=1, 1.2 47518f3 ECO=2), and
       ``make rebuild-1.1`` compares the rebuilt filled DEF, abstract and
       models with those of the release.
     - ``make rebuild-1.1`` and ``make rebuild-1.2`` from a fresh clone
       (run record Releases Rebuilt from Their Commits).
     - Done: both rebuild to their recorded filled DEF and committed
       abstract and models.
   * - R37
     - low
     - The budgets "at most 0.5 ns from a gate to its sinks" and "enable
       from a register through at most three gate levels" cannot hold. One
       gate into the 157-flop train-configuration bank needs a buf_8 and 20
       leaf buffers, about 0.8 ns at the slow corner (estimate). A
       prediction-line group spans lanes at both SRAMs, up to about 900 um
       apart. A FIFO reader's push depends on the SRAM word read at the
       same edge (5.34 ns read, five levels).
     - One enable may drive several gates, each over a cluster of at most
       20 flops of one row. The engine gate has its own insertion figure.
       The enable budget is the gating-check slack against each gate's
       measured clock arrival, and the readers' push enable is registered
       a cycle ahead.
     - Clock report listing every gate with its sinks and subtree delay at
       the slow corner; gating-check setup and hold slack by gate at every
       corner and mode.
     - Done: ``make gate-clocks`` lists all 838 gates (bank gate subtrees
       0.332 to 0.660 ns, engine gates 0.658 to 1.254 ns at the slow
       corner), and ``make gating-report`` passes at every corner and mode
       (worst setup +1.173 ns, hold +0.282 ns) and fails on late enables.
       Both run in CI.
   * - R38
     - high
     - The output soft reset cleared out_valid and out_data asynchronously
       from the core_clk soft-reset register, on any core_clk edge. In half
       of all writes of SOFT_RESET = 0x8 the bus changed 9.6 ns after an
       out_clk rise, inside the receiver's 3.0 ns setup window, on a path
       that the timer does not follow. On the core edge after the launch of
       I(255), out_valid fell before the receiver captured it while
       send_done had already freed the bank, so 767 words arrived and the
       buffer was never sent again.
     - The soft-reset bit is taken into clear_out, a register on
       out_clk_int, which clears the output port through the data inputs
       of its registers. The bus changes only on out_clk_int edges, on
       paths that the output delays bound, and a launched word is held for
       its whole out_clk period.
     - Run output_reset_window (``make bench-probes``): every change of the
       bus 1.0 to 7.0 ns after an out_clk rise, output resets in the middle
       of a send at both parities of core_clk against out_clk_int and at
       every core edge from the launch of word 762 to one edge after the
       send. A cut buffer must come again whole from X(0), and one whose 768
       words were all taken must not. Sign-off slack of the output bus at
       every corner in both modes.
     - Fixed in 2.0. The run fails on 1.2 and passes on 2.0 (``make
       trace-compare`` runs it on both).
   * - R39
     - high
     - SOFT_RESET = 0xC written while a buffer was being sent: the core
       reset cleared both full flags, and the restore in the first cycle
       after it looked at send_busy, which the output reset of the same
       write had cleared. The bank was forgotten and the train lost, with
       nothing in STATUS.
     - The result buffer keeps a record of the bank in flight, from the
       start of its sending to send_done, which only rst_n clears. The
       restore after a core reset and the next write bank read it.
     - Run reset_core_output (``make bench-probes``): 0xC at words 40, 384
       and 700 of a send, each buffer sent again from X(0) equal to the
       model, and the next train correct.
     - Fixed in 2.0. The run fails on 1.2 and passes on 2.0 (``make
       trace-compare``).
   * - R40
     - high
     - SOFT_RESET = 0x1 (or 0x2), trig rising 150 ns into the pulse and
       held 2 us. The synchronizer and trig_last of the side in reset were
       cleared by that reset, so the high trig looked like a rising edge
       after the release. That side made an event about 15 samples after
       the other side's, the two paired, and a train started whose planes
       were about 15 samples apart.
     - The trigger synchronizer and trig_last have no reset and follow trig
       through a reset. Two armed bits, cleared by the reset, hold off
       events for two edges after the release, and a trig that rises at
       the first edge after it is taken.
     - Run trigger_in_reset (``make bench-probes``): trig rising 150 ns
       into an ADC A, then B, reset pulse. No event on the side in reset,
       one drop, no start and no output for 100 us. A trig between the
       release and the side's next edge is taken by both sides, with a
       correct train.
     - Fixed in 2.0. The run fails on 1.2 and passes on 2.0 (``make
       trace-compare``).
