==================================
Fatsia-BPM design specification
==================================

Fatsia-BPM is a beam position processor for one four-electrode stripline
pickup of a linac. Bunches arrive 80 ns apart, and each one overlaps the cable
reflections of the bunches before it. The chip digitizes the four electrode
signals with two external dual-channel 12-bit ADCs at 50 MS/s, cancels the
reflections in one engine per electrode, and reports X, Y and intensity for
every bunch of a 256-bunch train. It is built flat, as one level with its pad
ring, in IHP SG13G2, with a 156.25 MHz core clock and twelve SRAMs. Each
engine has three multiply lanes (LANES = 3), and the chip has about 141,000
logic cells.

Ports, registers, data formats and the exact arithmetic are given in the
Interface Specification. This document explains how the design works and
derives its sizes and margins.


Data flow
=========

Each ADC sends its two channels on six DDR pins per channel. The capture unit
at the ADC pads assembles one 24-bit word per ADC clock and writes it, with a
trigger mark and a lap count, into a two-port 256x32 SRAM. That SRAM is the
crossing into the core and also a circular history of 256 samples (5.12 us),
so a train can start up to 250 samples before its trigger.

Both engines of a plane take their samples from the same FIFO word and run
in lockstep. Their amplitudes go to the position unit, which pairs the two
planes by bunch number and writes X, Y and intensity into two 256x48 SRAMs
used in ping-pong. The output unit sends a completed buffer as three 16-bit
words per bunch on the east bus while the next train fills the other buffer.
A daisy-chained serial ring on ring_clk carries register reads and writes.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 8 16 58

   * - Unit
     - Copies
     - Clock
     - Contents
   * - adc_capture
     - 2
     - adca_clk, adcb_clk
     - DDR capture, trigger synchronizer and event count, FIFO write side,
       Gray write pointer
   * - sample_fifo
     - 2
     - both
     - two-port 256x32 SRAM
   * - fifo_reader
     - 2
     - core_clk
     - pointer synchronizer, read pointer, lap check, watchdog, delivery to
       two engines
   * - train_control
     - 1
     - core_clk
     - pairs the trigger events of both ADCs, starts, holds, drops and aborts
       trains for both planes at once
   * - cancel_engine
     - 4
     - core_clk (gated)
     - matched filter, loop correction, multiply lanes, prediction line,
       LMS, c table, ring tap access, two 64x64 tap SRAMs
   * - position_unit
     - 1
     - core_clk
     - amplitude queues, four division lanes, intensity, abort markers
   * - result_buffer
     - 1
     - core_clk
     - ping-pong over two 256x48 SRAMs
   * - output_port
     - 1
     - out_clk_int
     - word serializer and out_valid
   * - register_ring
     - 1
     - ring_clk
     - 48-bit frame shift register, handshake to core_clk
   * - register_file
     - 1
     - core_clk
     - configuration, shadow copies, status, counters, tap requests
   * - clock_reset
     - 1
     - all
     - test clock muxes, output clock gate and forwarding flop, reset
       synchronizers, soft reset gating

Electrodes 0 and 1 are ADC A channels 0 and 1 (+x and -x), electrodes 2 and 3
are ADC B channels 0 and 1 (+y and -y).


Size and the choice of LANES
============================

The requirements estimate the chip at about 97,000 cells with seven lanes.
The first full synthesis gave 211,653 logic cells at LANES = 7 and 141,430
at LANES = 3 (run record "First synthesis and the choice of LANES"). A lane
costs about 4,400 cells in each engine. We build LANES = 3, the legal value
nearest to the estimate, and the planned size of the chip is the built one:
149,189 logic cells and 20,029 registers at LANES = 3 in the frozen netlist
(synthesis report by unit, commit 79a77c9). The design is neither padded nor
cut to meet the estimate.

.. list-table:: Estimated and built logic cells (buffers, ties and pads aside)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Estimate (LANES = 7)
     - Built (LANES = 3)
     - Registers built
   * - each cancel_engine
     - 21,000
     - 33,853
     - 4,160
   * - four engines
     - 84,000
     - 135,412
     - 16,640
   * - position unit
     - 13,000 for all the rest
     - 6,386
     - 1,251
   * - register file
     -
     - 2,128
     - 541
   * - train control
     -
     - 1,330
     - 257
   * - FIFO readers A and B
     -
     - 1,937
     - 536
   * - result staging, output port
     -
     - 957
     - 406
   * - ADC capture A and B
     -
     - 666
     - 292
   * - register ring, clocks and resets, scan outputs, top
     -
     - 373
     - 104
   * - chip
     - 97,000
     - 149,189
     - 20,029

The rest of the chip came out at 13,777 cells, close to its estimate. The
engine is where the estimate fell short. It counted the multiply lanes but
not the two stores that come with them: the prediction line keeps a 24-bit
sum with its adder for each of the 12 x LANES entries (1,174 registers of an
engine at three lanes), and the LMS unit holds a copy of the whole tap set
while an update runs (950 registers). A lane with its multiplier, its twelve
line entries and its twelve held taps costs about 4,400 cells, so the part of
an engine that does not depend on LANES (matched filter, c table, loop
correction, LMS arithmetic, tap access and control) comes to about
33,853 - 3 x 4,400 = 20,650 cells, nearly the whole estimate for an engine.
LANES stays a parameter (3 to 8), and the sizes that follow from it are
listed below.

.. list-table:: Sizes that follow from LANES
   :header-rows: 1
   :widths: 40 24 18 18

   * - Quantity
     - Rule
     - LANES = 3 (built)
     - LANES = 7
   * - taps per set, T
     - 12 x LANES
     - 36
     - 84
   * - prediction line entries
     - 12 x LANES
     - 36
     - 84
   * - reflections covered
     - 240 ns x LANES
     - 720 ns
     - 1680 ns
   * - lanes in SRAM 0 / SRAM 1
     - ceil(LANES/2) / the rest
     - 2 / 1
     - 4 / 3
   * - logic cells of one engine (first synthesis)
     -
     - 31,979
     - 49,533

The lanes are split over both tap SRAMs at every size, so that no macro is
placed without a function. At LANES = 3 lane 2 reads SRAM 1.


Cancellation engine
===================

Slots and windows
-----------------

We work in bunch slots of four samples. Bunch n has slot samples 4n to 4n+3
and an eight-sample window 4n to 4n+7, which overlaps the next bunch's slot.
The engine processes one slot in 12 core cycles, and slots arrive every 12.5
cycles (four samples of 20 ns at 6.4 ns). The engine is slightly faster than
the ADC and waits until the samples of the next window are in its own
sample store. It keeps the last 16 samples and reads each FIFO word once.

The channel model has T = 12 x LANES taps. It is applied by LANES multiply
lanes. Lane L multiplies a bunch's amplitude by taps 12L to 12L+11, one tap
per cycle, and adds each product into the prediction line, which has one
24-bit entry per tap and moves down by four entries once a slot. With 12 taps
a lane covers 12 x 20 ns = 240 ns of reflections, and adding lanes does not
change the throughput.

Slot p does two things at once. The lanes add bunch p into the line, and the
matched filter turns window p+1 into a(p+1), so a bunch's amplitude is
ready in the slot before its own lane pass. A train's first
slot is slot -1, which computes a(0). Its lanes run only when the train
continues the previous one, and they then add that train's last bunch with
the new train's tap set as it stands at the start.

Tap layout
----------

Each engine keeps five tap sets in two 64x64 SRAMs. The first ceil(LANES/2)
lanes sit in SRAM 0 and the others in SRAM 1, one 16-bit field per lane, and
word 12s+j holds tap j of each lane's twelve. At LANES = 7 word 12s+j of
SRAM 0 therefore holds taps j, 12+j, 24+j and 36+j of set s, and the same
word of SRAM 1 holds taps 48+j, 60+j and 72+j. At LANES = 3 SRAM 0 holds taps
j and 12+j, and SRAM 1 holds tap 24+j. One read of each SRAM per cycle feeds
every lane, and the five sets fill 60 of the 64 words. Lane 0, whose taps 4
to 11 give c, is always in SRAM 0. Fields without a lane are written as read
by a ring write and as zero by an LMS write-back, and nothing reads them. Every write is
a whole word and the bit masks are tied high, which matters for hold (see
Hold budget).

The bunch loop
--------------

The amplitude of bunch n depends on bunch n-1, whose reflections fall into
window n with taps 4 to 11. Taking them from the line would put the whole lane
pass of bunch n-1 inside the loop. Instead, the matched filter of window n
uses the line as it stands after bunch n-2, and the share of bunch n-1 is
subtracted as c x a_line(n-1), where c = m(0)h(4) + ... + m(7)h(11) for the
selected tap set. The lanes still add the full prediction of bunch n-1 for
the later windows. The reference model defines the amplitude in exactly this
form, and the Interface Specification gives it bit for bit.

The correction is the starting value of the filter's sum, so the loop runs
through the correction multiplier, the four accumulation steps and the
rounding. It takes ten cycles, derived in Budgets and margins.

Slot schedule
-------------

The table shows slot p with the lanes of bunch p (set s) and window p+1. The
tap SRAMs see the address of column c in cycle c, the read registers at the
pins hold the word at the end of cycle c+1, the multiplier takes two stages,
and the product is added into the line at the end of cycle c+4.

.. list-table:: Slot schedule (slot p)
   :header-rows: 1
   :widths: 7 18 35 40

   * - Cycle
     - Tap SRAMs
     - Lanes (bunch p)
     - Window p+1 and loop
   * - 0
     - word 12s+0
     - a_line(p) in place
     - c x a_line(p), first stage
   * - 1
     - word 12s+1
     -
     - residuals of terms 4 and 5, c x a_line(p) second stage
   * - 2
     - word 12s+2
     - column 0 into the multipliers
     - residuals of terms 6 and 7
   * - 3
     - word 12s+3
     -
     - residuals of terms 0 and 1, sum set to 2^13 less the correction
   * - 4
     - word 12s+4
     - column 0 lands as the line moves down by four
     - residuals of terms 2 and 3, first products added
   * - 5 to 7
     - words 12s+5 to 12s+7
     - columns 1 to 3 land, samples 4p to 4p+3 final
     - products added
   * - 8
     - word 12s+8
     - column 4 lands
     - a(p+1) rounded and saturated, LMS takes the four final residuals
   * - 9
     - word 12s+9
     - column 5 lands
     - a(p+1) queued for the position unit, a_line(p+1) and the LMS
       decision for bunch p+1
   * - 10, 11
     - words 12s+10, 12s+11
     - columns 6 and 7 land
     -
   * - 12
     - tap or c job (13-cycle slot only)
     - column 8 lands
     -

Columns 8 to 11 land in the first cycles of the next slot. They reach terms
0 to 3 of the next window, which is why the filter takes terms 4 to 7 first
and terms 0 to 3 only in cycles 3 and 4.

Cycles 0 to 11 belong to the lanes whenever bunch p adds to the line or
starts an LMS update. Cycle 12 exists only in a 13-cycle slot. The engine adds
it when a ring tap job is waiting at the start of a slot that has no free SRAM
cycle, or a c job is waiting and the last three slots had 12 cycles. The c
jobs therefore cost at most a quarter of a cycle a slot, and the engine keeps
gaining on the ADC even while the whole table is recomputed. When bunch p adds nothing (a pilot-train bunch below the
LMS threshold), all twelve cycles are free, and jobs and the LMS write-back
use them without a 13th cycle. Jobs also use the cycles in which the engine
waits for samples between slots.

LMS
---

Pilot trains of isolated bunches keep the taps matched to the cables. In a
pilot train, a bunch n at or above the LMS threshold can start an update of
the selected set. The LMS unit captures the taps as bunch n's lanes read them
in slot n. From slot n on, each slot leaves the residuals of four samples
final, and the unit updates the four taps that they feed, so the whole set is
new after 3 x LANES slots. In slot n+3 it also sums the new c from the new
taps 4 to 11 and the shadowed weights.

The new set waits in the unit until the first slot from n + 3 x LANES on
whose bunch adds nothing to the line. That slot writes it back, one word per
cycle in its twelve free cycles, and the engine takes the new c for the rest
of the train in the same slot. Each bunch therefore sees either the old set
with the old c or the new set with the new c. The write-back also marks the
set stale in the c table, which recomputes it for later trains. The skip
rules, which make a bunch that comes too late or while an update is pending
only count, are in the Interface Specification. A pending update is dropped
at the end or abort of a train.

The c table
-----------

The engine holds c for all five sets, computed from the live weights. After
reset and after any write to a matched-filter weight all five sets are stale.
A ring tap write and an LMS write-back make their own set stale. The table
recomputes one stale set at a time from taps 4 to 11, which lie in eight
words of SRAM 0, so a full recomputation takes 40 reads. A set that is
written again while it is being recomputed is done once more. c_stale is
high while any set is stale or being recomputed.

The set number is three bits wide, but the table holds only sets 0 to 4, and
no value from 5 to 7 can reach it. The register file limits the CONTROL field
to 4 when it copies tap_set at a train start, and the engine limits it once
more into start_set, which is the table's lookup_set and the only source of
set_active and of a train job's set. A table job takes the lowest stale set,
so its job_set is always in range too. Tap addresses with a set above 4 are
answered by the register file and never reach an engine, and tap_access marks
a set stale only for a write whose set is in range. Synthesis warns that
value and stale can be read past their five entries, but those reads cannot
occur, so we keep five entries and add no guard.

In the engine, a train begins two cycles after train_start, once the previous
train has finished there. At that point the engine takes the shadowed
configuration, and the c of its set if the table holds it current and no
weight was written since the shadow copy. Otherwise the engine computes the
train's own c from the shadowed weights. That job goes after a ring tap job
and ahead of the table, and a table job that it interrupts is done again. A start after a gap has free SRAM cycles before bunch 0 enters the
lanes, and the first window that needs c (window 1) waits for the result if
it is not ready. At a contiguous start window 0 already needs it and waits
about 12 cycles. A train therefore never waits for the other sets, and its c
always matches its own weights and taps.

Ring tap access
---------------

A ring tap write is posted. The engine acknowledges it at once and holds it
until it gets two free SRAM cycles, one to read the word and one, three
cycles later, to write it back with the tap replaced. If an LMS write-back
comes in between, the held write starts again from its read, so it lands in
the new word. A ring tap read waits behind a held write and then takes one
free cycle. Ring jobs go before c jobs. During busy trains a read behind a
write can take up to about three slots.

A ring tap write to the set of the running train is refused when the engine
would perform it, and sets STATUS[12], so the taps and c of a train never
change under it except by its own LMS write-back.


Trains and output
=================

Each ADC domain counts trigger events in two bits and marks the first sample
written after each one. train_control pairs the two sides by their counts and
decides for both planes at once. X and Y therefore always come from the same
train and the same slots. A train starts at the marked sample less the
pre-trigger offset, rounded down to the slot grid that each ADC's slot-phase
register sets, and runs 256 slots. A trigger that comes during a train is
held, and its train starts when the running one ends if its samples are still
in the buffer. When its first sample follows right after the last slot of the
running train, the engines keep their line and the two trains run back to
back. The full rules are in the Interface Specification, section Trains.

The position unit keeps a four-entry amplitude queue per engine and takes a
bunch once all four queues hold one. Four front stages form the sums,
differences and the intensity, and four division lanes then take the bunches
in turn. Each lane has a non-restoring divider per plane that gives one
quotient bit every two cycles, with no carry chain longer than nine bits. A
bunch's result word is ready about 39 cycles after the unit takes it, and the
unit takes one bunch every 8.2 to 8.7 cycles, faster than the 12.5 cycles
at which bunches arrive.

The output unit sends a buffer of 768 words at one word per 12.8 ns, which
takes 9.8 us against the 20.5 us that a train lasts.


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 26 10 50

   * - Clock
     - Source
     - Period
     - Tree
   * - core_clk
     - north pad
     - 6.4 ns
     - root at the die centre, one branch per quadrant, one clock gate per
       engine
   * - adca_clk
     - west pad, test mux
     - 20 ns
     - short tree at the west pads, falling-edge registers through an
       inverting clock cell
   * - adcb_clk
     - south pad, test mux
     - 20 ns
     - the same at the south pads
   * - out_clk_int
     - core_clk through a clock gate, test mux
     - 12.8 ns
     - output_port registers near the east pads
   * - out_clk
     - forwarding flop on the falling edge of core_clk
     - 12.8 ns
     - generated clock on the out_clk port
   * - ring_clk
     - north pad, test mux
     - 100 ns
     - register_ring registers near the north pads

The insertion delay target is 3.5 ns from the pad for every domain, planned at
0.8 ns for the ADC capture registers. Skew within a domain stays under 0.6 ns,
SRAM clock pins included. We tap each SRAM clock pin 0.2 to 0.4 ns ahead of
the registers around it, which gives read time and input hold inside the skew
target.

Output clocks
-------------

out_clk_int is core_clk passed through an integrated clock gate
(u_clock_reset.u_out_clk_gate, a sg13g2_slgcp_1) and then the test mux
u_clock_reset.u_out_clk_mux. The gate's enable is div_q, a flop on core_clk
that toggles every cycle, so the gate passes every other high phase.
out_clk_int is high for one core half period in four. It rises on core_clk
edges 1 and 5 and falls on edge 2, counting both edges of core_clk, so its
period is 12.8 ns.

We gate core_clk rather than use div_q itself as the clock. A clock taken
from a flop output changes after the core registers have updated in a
zero-delay simulation, so the output registers would see the new values of
the core registers where silicon sees the old ones. Through the gate, the
output registers switch on the same edges as the core registers, in
simulation and in silicon alike.

The forwarding register fwd_q takes div_q on the falling edge of core_clk.
At that edge div_q already holds the enable of the next rising edge, so
out_clk rises half a core period before out_clk_int, with a 50% duty cycle.
fwd_q is kept out of the scan chains, because its output is the forwarded
clock. The divider and fwd_q are reset by rst_n alone, through a synchronizer
of their own on core_clk.

Modes and crossings
-------------------

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - test_mode
     - scan_en
     - Clocks and resets
   * - func
     - 0
     - 0
     - each clock from its pad or from core_clk, resets as below
   * - shift
     - 1
     - 1
     - all trees driven from the core_clk pad through their test muxes and
       timed as one clock core_clk at 40 ns, reset synchronizers bypassed to
       rst_n, soft resets gated off, rst_n held high

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 20 50

   * - From
     - To
     - Scheme
   * - ADC write pointer (Gray)
     - core_clk
     - two-flop synchronizer
   * - trigger event (address and count)
     - core_clk
     - data held in the ADC domain, qualified by a toggle synchronizer
   * - trig pad
     - adca_clk, adcb_clk
     - two-flop synchronizer in each domain
   * - ADC reset state
     - core_clk
     - two-flop synchronizer into train_control
   * - rst_n and soft resets
     - every domain
     - reset synchronizer in the domain
   * - register requests and responses
     - ring_clk and core_clk
     - toggle handshake with held data, both ways
   * - core_clk to out_clk_int
     -
     - synchronous, timed as related clocks

Constraints
-----------

The func constraints hold test_mode and scan_en at 0 and disable the core_clk
input of each test clock mux, so every tree is timed from its own source.
out_clk_int is a generated clock on the output of u_out_clk_mux (core_clk
edges 1, 2 and 5), and out_clk a generated clock on the out_clk port (edges 4,
6 and 8). Setup uncertainty is 3% of each period and hold uncertainty 50 ps,
with 5% early and late derates on cells and nets. The requirements give no
load for ring_out, so we give it the 8 pF of the east bus. The exceptions
below are the only ones, and each has its reason in the constraint file.

.. list-table:: Timing exceptions in func
   :header-rows: 1
   :widths: 36 24 40

   * - Paths
     - Constraint
     - Reason
   * - between core_clk and adca_clk, adcb_clk and ring_clk, each pair both
       ways
     - maximum delay 6.4 ns, no hold check
     - every crossing ends in a synchronizer or in data qualified by one
   * - from rst_n and trig
     - maximum delay 6.4 ns, no hold check
     - asynchronous inputs into synchronizers, kept short

The shift constraints hold test_mode, scan_en and rst_n at 1 and create one
clock, core_clk at 40 ns, with 1.2 ns setup uncertainty. The tester drives and
samples every port against that clock.

.. list-table:: Port budgets in shift
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Budget
     - Against
   * - data inputs (chain inputs adca_data[11:0] and adcb_data[3:0])
     - input delay 2 to 16 ns
     - core_clk at 40 ns
   * - out_data[15:0] (chain outputs), out_valid and ring_out
     - output delay 0 to 16 ns
     - rising edge of core_clk at 40 ns
   * - out_clk
     - output delay 0 to 16 ns
     - falling edge of core_clk at 40 ns

In shift, out_clk is the forwarding flop, which takes the scan bit held in
the divider flop on the falling edge of the shift clock. Nothing samples the
chain outputs against it, so the tester strobes it 16 ns before the next
falling edge, the budget of the other outputs counted from the edge that
launches it.


Resets
======

The rst_n pad resets all domains, and four soft resets from the register
file reset one domain each. Every reset is released by a synchronizer in its
domain, except the output soft reset, which clears output_port through the
data inputs of its registers from clear_out, a register on out_clk_int. In test_mode the synchronizers are bypassed to rst_n and the soft
resets are gated off, so scan shift can not fire a reset. What each reset
does, its minimum length and the port behaviour are in the Interface
Specification, section Resets.

.. list-table:: Reset domains
   :header-rows: 1
   :widths: 16 16 46 22

   * - Reset
     - Clock
     - Covers
     - Sources
   * - rst_adca_n
     - adca_clk
     - adc_capture A (write index, trigger count, mark)
     - rst_n, SOFT_RESET[0]
   * - rst_adcb_n
     - adcb_clk
     - adc_capture B
     - rst_n, SOFT_RESET[1]
   * - rst_core_n
     - core_clk
     - readers, train_control, engines, position_unit, result_buffer
     - rst_n, SOFT_RESET[2]
   * - rst_out_n
     - out_clk_int
     - output_port, with the send state that drives the result buffer's
       read side, and clear_out
     - rst_n
   * - clear_out
     - out_clk_int
     - output_port, synchronous clear
     - SOFT_RESET[3]
   * - rst_ring_n
     - ring_clk
     - register_ring
     - rst_n
   * - rst_regs_n
     - core_clk
     - register_file
     - rst_n
   * - divider reset
     - core_clk
     - div_q and fwd_q
     - rst_n

The divider and the forwarding flop keep running through an output soft
reset, because the output port needs out_clk_int edges to leave it, and the
receiver keeps its clock. An asynchronous clear from the core_clk soft-reset
register would change out_valid and out_data between out_clk_int edges,
inside the receiver's setup window and on a path that the timer does not
follow. Through clear_out the bus changes only on out_clk_int edges, on
paths that the output delays of the output bus bound like any other.

The result buffer's SRAM input registers have no reset, so a core reset
does not cut off a bank that the output port is still sending. The result
buffer also keeps a record of the bank in flight, from the start of its
sending to send_done, which only rst_n clears. After a core reset it sets
that bank's full flag again and writes the other one, so a bank survives a
core reset and an output reset in one write and is sent again from its
first word.

The trigger synchronizer of each ADC side (the synchronizer wrapper with
its reset left out) and the register that holds its last value have no
reset and follow trig through the side's reset, so a trig that is already
high at the release is no rising edge. Two armed bits, cleared by the
reset, hold off events for the first two edges after it. A rise that the
synchronizer still carried from inside the reset is dropped that way, and a
trig that rises at the first edge after the release is taken.


Floorplan
=========

Core and die size
-----------------

The floorplan script sizes the core from the synthesized netlist. It counts
every flop at the area of its scan twin, multiplies the cell area by 1.08 for
the clock trees, repair and hold cells still to come, adds the SRAMs and makes
a square core for 66% utilization, counted as the router reports it (cell and
macro area over core area). Around the core it adds 362.88 um on each side.

.. list-table:: Die edge to core edge
   :header-rows: 1
   :widths: 70 30

   * - Item
     - um
   * - seal-ring margin
     - 70
   * - bond pad
     - 70
   * - IO cell
     - 180
   * - core power ring and its gaps
     - 42.88
   * - total
     - 362.88

The total is twelve times 30.24 um, which is a whole number of 3.78 um rows and
of the 0.48 um and 0.42 um track pitches, so rows and tracks start on one
grid. The die side is rounded up to a whole micron, and the core then shrinks
to whole sites and rows.

.. list-table:: SRAM area
   :header-rows: 1
   :widths: 50 30 20

   * - SRAMs
     - Size
     - Area (mm2)
   * - eight 64x64
     - 8 x 784.48 x 64.36 um
     - 0.404
   * - two 256x48
     - 2 x 596.48 x 118.78 um
     - 0.142
   * - two two-port 256x32
     - 2 x 702.83 x 136.97 um
     - 0.193
   * - all twelve
     -
     - 0.738

With the plan's estimate of 97,000 cells (2.14 mm2 with scan flops, trees,
repair and hold cells) the same arithmetic gives a core of about 2090 um,
which the plan rounded to 2100 um, and with it a die of 2826 um. The plan's
first figure of 2575 um left out the bond pads and the seal-ring margin.

.. list-table:: Outline of the LANES = 3 netlist
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - cells, flops at their scan twins, times 1.08
     - 2.670 mm2
   * - cells and SRAMs
     - 3.408 mm2
   * - core at 66%
     - 5.163 mm2, 2272.3 um square
   * - die, 2272.3 + 2 x 362.88 rounded up
     - 2999 um
   * - core in whole sites and rows
     - 2272.80 x 2271.78 um

These figures come from the trial placement of the LANES = 3 netlist. The
20 um halos take at most 0.415 mm2 around the macros, so the cells fill
2.670 / (5.163 - 0.738 - 0.415) = 67% of the rows left to them, close to the
target even with the halos.

Outline at RTL freeze
---------------------

The outline is fixed from the routed area of the first full pass, in which
the core still followed the 1.08 estimate. The routed database held
2.692 mm2 of standard cells (scan flops, clock trees, repair and hold
buffers and antenna cells included, filler cells left out) and the
0.738 mm2 of SRAMs, 64.9% of its 2300.2 x 2298.2 um core. The estimate was
therefore about 2% high.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - routed cells and SRAMs
     - 3.430 mm2
   * - core at 66%
     - 5.197 mm2, 2279.6 um square
   * - die, 2279.6 + 2 x 362.88 rounded up
     - 3006 um, 9.04 mm2
   * - core in whole sites and rows
     - 2280.00 x 2279.34 um
   * - utilization of the layout at this outline
     - 65.9%

The die side of 3006 um is set in the flow settings, so the core no longer
follows the netlist. The layout at this outline routed with no overflow,
no router violation and positive slack (Run records, Frozen outline).

Die area against the estimate
-----------------------------

The requirements estimate the die at about 5.2 mm2, and the frozen die is
9.04 mm2. Since the die is priced by area, the difference is accounted for
here.

.. list-table:: What makes the 9.04 mm2 die
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - Die (mm2)
     - Added (mm2)
   * - core of the estimate, 97,000 cells (2.14 mm2 with scan, trees and
       repair) and the kit's SRAMs (0.738 mm2) at 66%, 4.36 mm2, with the
       IO row and core ring only (2 x 222.88 um)
     - 6.42
     -
   * - bond pads and seal-ring margin outside the IO row (2 x 140 um)
     - 7.92
     - 1.50
   * - built cells, 2.692 mm2 routed instead of 2.14 mm2
     - 9.04
     - 1.12

The 5.2 mm2 of the requirements is about the size of the core alone. The
IO row, core ring, bond pads and seal-ring margin add 362.88 um to each side
of the core whatever its size, and at this die the band of bond pads and
seal ring alone covers 1.60 mm2. The cells above the estimate cost the other
1.12 mm2.

Area could be recovered in a later release in three places. A package that
bonds to pads over the IO cells would remove the 70 um bond-pad band from
each side (0.82 mm2 at this die). The LMS unit's copy of the tap set
(950 registers of each engine) could be held in the tap SRAMs, whose two
64x64 macros per engine have room for it beside the five tap sets, which
would remove those registers and their write multiplexers from every engine. The die is core-limited, not
pad-limited (the east side alone needs 2720 um), so every mm2 of cells saved
shrinks it.

Pad ring
--------

The IO cells are 80 um wide and the corner cells 180 um square. Outside the
IO row lie the bond pad and the seal-ring margin (140 um), so between the
corners a side has 3006 - 2 x (140 + 180) = 2366 um. Each side carries two
core supply pairs and one IO supply pair, and the east side a second IO pair
for its 16 mA drivers. The pads of a side are spread evenly along it.

.. list-table:: Pads per side at the 3006 um die
   :header-rows: 1
   :widths: 12 44 11 11 11 11

   * - Side
     - Signals
     - Signal pads
     - Supply pads
     - Total
     - Spare (um)
   * - North
     - core_clk, ring_clk, rst_n, trig, ring_in, ring_frame, ring_out,
       test_mode, scan_en
     - 9
     - 6
     - 15
     - 1166
   * - East
     - out_clk, out_data[15:0], out_valid
     - 18
     - 8
     - 26
     - 286
   * - South
     - adcb_clk, adcb_data[11:0]
     - 13
     - 6
     - 19
     - 846
   * - West
     - adca_clk, adca_data[11:0]
     - 13
     - 6
     - 19
     - 846

The east side sets the smallest die at 26 x 80 + 2 x (140 + 180) = 2720 um.

Macro placement
---------------

The floorplan follows the data flow. Each engine sits between its own two tap
SRAMs with both pin edges facing it. The tap SRAMs are 784.48 um wide and
stand in a stack of four at each of the west and east core edges, which
leaves a centre column of 2272.80 - 2 x 784.48 = 704 um.

* West half. Engine 0 in the north-west and engine 1 in the south-west.
  Engine 0's SRAM 0 is at the north core edge, engine 1's at the south edge,
  and their SRAM 1s stand back to back across the middle, all four from
  x = 0 to 784 um. The two SRAM 1s stand 2.0 um apart, since each has
  NWell along that edge and the kit's NW.b1 wants 1.8 um between NWells
  (0.32 um apart, they gave 2,864 NW.b1 markers).
* East half. Engines 2 and 3 the same way, from the east edge inward.
* FIFO A stands turned at the west edge of engine 0's quadrant with its pins
  facing east, and adc_capture A sits at the ADC A pads beside it.
* FIFO B stands turned at the foot of the centre column with its back to
  engine 1 and its pins facing east toward engine 3, with adc_capture B at
  the ADC B pads below it.
* The two result SRAMs stand turned at the east edge, one in each east
  quadrant, with their pins facing west, result_buffer beside them and
  output_port at the east pads.
* The centre column holds train_control, the position unit, the register file
  and the clock root, and register_ring sits at the north pads.

Each engine is placed in a region, not a fence, between its two SRAMs. An
engine whose cells do not fit that space at 75% density reaches into the
centre column. In the trial placement the regions were 784 to 948 um wide.
SRAMs keep a 20 um halo, and their read registers are fixed within 40 um of
their pins. A channel narrower than 40 um between two halos, or between a
halo and the core edge, gets a placement blockage.

Placement density
-----------------

.. image:: placement.png
   :width: 600
   :alt: Routed placement with the cells coloured by unit, macros and halos

The placement picture (``make doc/placement.png``) shows the routed design
with its cells coloured by unit. The engines fill their quadrants at 74.8 to
76.0% of the free row area, while the centre column holds the position unit
in the middle, the register file, train control and FIFO reader B at its
foot, and little else. Its north half runs at 32.6% and its south half at
29.7%, and the strip east of FIFO B at 11.3% (``make density`` on the routed
database, run record "Early SRAM clocks and placement density"). The north
end of the column and that strip, about a tenth of the core, carry mostly
wires between the engines, the pads and the result SRAMs.

The split follows from the regions. Each engine is held to the space between
its two tap SRAMs at 75% density, and the units of the column are small
(0.29 mm2 of cells against 0.94 mm2 of free rows). The dense quadrants do
not gather the problems. The chip's worst setup paths lie in engine 0's LMS
multiplier (+0.343 ns), but the engines hold 40 of the 100 worst setup
endpoints and 55% of the hold buffers on 87% of the cell area, and the
gcells at 90% of capacity or more stand mostly beside the SRAMs (6.2% there
against at most 1.0% in the engines), with no overflow anywhere. A trial on
the layout before the change of the SRAM clock taps, with the engine regions
widened into the column (region density 0.70), brought the engines to 69 to
70% and the column halves to 40 to 44%, but added 124 hold buffers and left
the engines' worst slack where it was, so the regions stay as they are. The
spare column is where a later release with more lanes would grow.

Power grid
----------

The grid has Metal1 rails, Metal5 stripes across the Metal4 supply pins of
the unturned SRAMs, and TopMetal1 straps with via stacks down to the Metal4
pins of each turned SRAM, whose pins run parallel to Metal5 and would
otherwise stay unconnected. A TopMetal1 and TopMetal2 mesh feeds it from a
core ring that is tied to VDD and VSS pads on all four sides. TopMetal2
straps wider than 5 um keep 5 um from any parallel TopMetal2 line. Static IR
drop must stay under 3% of the supply on each rail.


Budgets and margins
===================

The figures below are derived from the kit's slow-corner (1.08 V, 125 C)
Liberty views and the targets. None of them is a layout measurement. The
placed results are listed in the Design Review table.

Stage budget
------------

Every core_clk stage ends in a scan flop (sg13g2_sdfrbpq_1). We look it up at
0.2 ns clock slew, 0.3 ns data slew and 39 fF, and allow 1 ns of clock path
below the last common buffer of the launch and capture registers.

.. list-table:: Logic per core_clk stage, slow corner
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ns
     - Left (ns)
   * - period
     - 6.400
     - 6.400
   * - setup uncertainty, 3%
     - 0.192
     - 6.208
   * - clock OCV, 5% of 1 ns on launch and on capture
     - 0.100
     - 6.108
   * - setup of D (0.27 ns for a plain flop, 0.11 ns more for the scan mux)
     - 0.380
     - 5.728
   * - clock-to-Q 0.54 ns, with 5% late derate
     - 0.567
     - 5.161
   * - logic and wire at 5% late derate
     -
     - 5.161 / 1.05 = 4.92

A stage therefore holds about 4.9 ns of logic and wire as synthesis reports
it. A 16x16 multiply needs two stages, while a 46-bit accumulate fits in one.

SRAM read stage
---------------

An SRAM's clock-to-output at the slow corner takes most of a core period, so
its output goes straight into a register placed at the pins, with no logic in
between. The table uses 0.19 ns clock slew, 10 fF on the output, and 0.29 ns
setup for the read register at the small slew of a short wire.

.. list-table:: SRAM read margin, slow corner
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item (ns)
     - 64x64
     - 256x48
     - 2P 256x32
   * - clock-to-output
     - 5.24
     - 5.35
     - 5.34
   * - with 5% late derate
     - 5.50
     - 5.62
     - 5.61
   * - period less uncertainty, clock OCV and setup
     - 5.82
     - 5.82
     - 5.82
   * - margin with the SRAM clock in step
     - 0.32
     - 0.20
     - 0.21
   * - margin with the SRAM clock 0.3 ns early
     - 0.62
     - 0.50
     - 0.51

Without the early SRAM clock, 0.2 ns is left for the wire from the pin to the
register. That is why no read register may sit across a channel from its
SRAM.

Bunch loop
----------

The requirement allows at most 11 core cycles from bunch n's amplitude to
bunch n+1's. In the schedule above the loop holds ten register stages: the
choice of a_line at cycle 9, its load at the slot start, the two stages of
the 35 by 16 bit correction product, the start of the sum, the four
accumulation steps and the rounding with saturation. The other two cycles of
a 12-cycle slot are waits. The widest stage adds two 40-bit products to the
46-bit sum, which fits in one stage, so the loop does not limit the
initiation interval.

FIFO depth and start latency
----------------------------

A train's first sample S must still be in the FIFO when the reader first reads
it. With the offset P at its maximum of 250 and the rounding to the slot grid
adding up to 3, S lies up to 253 samples before the marked sample T, and word
S is overwritten by sample S + 256 = T + 3. The capture unit hands over the
event at the ADC edge that completes T, one ADC period before T is written,
so T + 3 is written 80 ns after that hand-over. A fresh train reads S in the
cycle after train_start without waiting for the distance check.

.. list-table:: Start latency at P = 250, worst rounding
   :header-rows: 1
   :widths: 70 30

   * - Step, from the first ADC's event hand-over
     - ns
   * - the other ADC hands over up to one sample later
     - 20.0
   * - event toggle synchronizer, up to three core edges
     - 19.2
   * - event intake, start index and train_start, three edges
     - 19.2
   * - read address register and the SRAM read edge, two edges
     - 12.8
   * - read of S
     - 71.2
   * - T + 3 written over S
     - 80.0

The first read comes 8.8 ns, more than a core cycle, before S is lost. A
start latency of four samples, which is enough with the offset alone
(250 + 4 < 256), would lose the oldest words whenever the rounding adds two or
three. Because the reader checks the lap count of each word, a late start is
flagged as an overrun and the train aborts rather than using wrong samples.

Once the first read is in time, the later ones are too. The engine takes a
slot in 12 cycles while the ADC delivers one in 12.5, and the reader gains
0.5 cycle per slot on the writer, 128 cycles (41 samples) over a train. A
13-cycle slot gives 0.5 cycle back. A c job lengthens at most one slot in
four, so slots average at most 12.25 cycles and the reader still gains at
least 0.25 cycle a slot while a weight write's 40 reads are done. A tap job
can lengthen any slot, but the ring brings at most one command per 6.4 us, or
80 slots, and a posted write takes two cycles, so its cost is far below the
gain. Once the first read is in time, the later ones therefore always are.

A train also starts without waiting for the c table. At a start after a gap
its own c job, when the table is stale, uses the SRAM cycles before bunch 0
enters the lanes, so the start latency above holds after any configuration
write.

Output timing window
--------------------

The forwarding flop launches out_clk on the falling edge of core_clk, half a
core period before out_clk_int launches the data. The data therefore changes
about 3.2 ns after the out_clk edge. The receiving FPGA needs 3.0 ns setup and
1.0 ns hold in a 12.8 ns period, which means the data must change between 1.0
and 7.0 ns after the out_clk edge at the pads.

.. list-table:: Output window, slow corner
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - out_clk ahead of out_clk_int
     - 3.20
   * - core_clk input pad falls later than it rises (24 fF)
     - -0.55
   * - data change after the out_clk edge
     - 2.65
   * - margin to the early end of the window (1.0 ns)
     - 1.65
   * - margin to the late end of the window (7.0 ns)
     - 4.35

The clock gate, the clock mux and the short out_clk_int tree lie on the data
side only and move the change later, toward the middle of the window at
4.0 ns. Data and clock leave through the same kind of 16 mA pad into 8 pF, so
the pad delay cancels except for its own rise and fall difference, which the
port budgets of sign-off measure at every corner.

Hold budget
-----------

Hold buffers must stay under 2% of the standard-cell area. With the 2.670 mm2
that the floorplan expects for the LANES = 3 netlist, that is about
53,400 um2, which we split by path class.

.. list-table:: Hold-buffer budget by class
   :header-rows: 1
   :widths: 40 12 18 30

   * - Class
     - Share
     - Area (um2)
     - Delay cells of 16.3 um2
   * - SRAM pins
     - 0.8%
     - 21,360
     - about 1,310
   * - within domains and ADC inputs
     - 0.5%
     - 13,350
     - about 820
   * - crossings
     - 0.2%
     - 5,340
     - about 330
   * - scan shift
     - 0.5%
     - 13,350
     - about 820
   * - total
     - 2.0%
     - 53,400
     -

The four classes add up to the whole limit, and a class that overruns must be
paid for by another.

The SRAM data inputs need about 1.0 ns of hold at the slow corner. Delay cells
on the 672 data-input pins alone would take about 40% of the whole budget, and
the bit-mask pins as much again, so the masks are tied high. The FIFO write
ports are launched from falling-edge registers, which gives them half an ADC
period of hold. On the core side the early SRAM clock takes most of the
requirement and delay cells take the rest, counted as the SRAM pin class.

The input pad falls 0.68 to 0.94 ns but rises in 0.13 ns at the slow corner.
An ADC bit captured on the falling clock edge therefore sees the late falling
clock against an early rising data edge and misses hold by up to 0.6 ns. Each
of the 24 falling-edge capture registers gets two delay cells,
24 x 2 x 16.3 = 784 um2, inside the class within domains and ADC inputs. The
rising-edge bits need none as long as the capture tree stays short.

Throughput
----------

The engine's initiation interval of 12 cycles is below the 12.5 cycles at
which slots arrive, and the position unit takes a bunch every 8.2 to 8.7
cycles. The design therefore runs at the ADC rate, one bunch per 12.5 core
cycles per electrode, with trains back to back. The sustained workload of the
testbench prints ``FIGURE bunch_cycles X``, where X is the number of core_clk
cycles between the first output words of the first and the last of several
back-to-back trains, divided by the bunches in between, to one decimal. With
the ADCs at 20 ns it should be 3200 / 256 = 12.5, and the workload run
prints 12.5.


Scan
====

Every flop except fwd_q becomes a scan flop after the floorplan, and the
chains are stitched after global placement. In the trial placement of the
LANES = 3 netlist at commit 6de9a08, 19,979 flops became scan flops. The 16
chains hold 1,248 or 1,249 flops each, with 26 lockup latches across 11
clock trees, and load in 1,249 x 40 ns = 50.0 us. The layout at the frozen
outline (commit 612c882 and later) holds 20,016 scan flops in 16 chains of
1,251 with 27 lockup latches, one of them at the end of chain 12.

The scan outputs have a budget against the rising shift edge. A last flop on
an inverted clock (an ADC falling-edge tree, or core_clk's own inverter)
would hand its bit over on the falling edge, half a cycle early: when chain
12 came to end on one after a floorplan change, shift setup fell to -4.9 ns
at the slow corner. The stitcher therefore ends such a chain with a lockup
latch open while that flop's clock is low, and the floorplan check fails a
chain that ends on an inverted clock without one, or on a plain clock with
one.

Each chain starts on the flop of its scan-in pad's own ADC domain that lies
nearest the pad. The ADC data inputs carry a 4.5 ns input delay against
their ADC clock, so a scan-in path into a core_clk flop would be a crossing
that no bound could meet in func, while into an ADC flop it is an ordinary
input path of that clock.

A chain shifts in one cycle for each flop, plus one cycle for every run of
falling-edge flops that stands between two lockup latches, because such a
latch holds its bit for half a cycle between flops of opposite clock phase.
The scan flush (``make scan-flush``) shifts all chains of the placed netlist
at once, with a stretch of ones longer than any chain so that every
soft-reset bit is set while shifting, and checks each scan output against
its input delayed by that count.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Plan
   * - chains
     - 16, balanced within 10%
   * - scan inputs
     - adca_data[11:0] for chains 0 to 11, adcb_data[3:0] for chains 12 to 15
   * - scan outputs
     - out_data[15:0], through a test_mode mux ahead of each pad
   * - order
     - first a flop of the scan-in pad's ADC domain, then by clock tree and
       placement
   * - tree changes
     - lockup latch (sg13g2_dllrq_1) at every step from one tree to another
   * - chain ends
     - never on the first stage of a synchronizer; a chain whose last flop
       is on an inverted clock ends with a lockup latch, which holds the
       bit for the scan-out pad until the rising shift edge
   * - scan_en
     - buffer tree from the north pad
   * - shift clock
     - core_clk pad, 40 ns, all five trees through their test muxes


Releases
========

Main holds release 2.0. The earlier releases are built from their own
commits with their own make, because each of them keeps the sources of
1.0 and applies its changes as patches. ``make RELEASE=1.1 TARGET``
extracts the release's commit into build/release-1.1 and runs the make of
that commit there with the selector that builds the release. A release
whose commit is not in the clone fails with a message.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Selector in its make
     - Filled DEF (MD5)
     - Abstract and models in its commit
   * - 1.0
     - ccc695b
     - none
     - 9c091cbc
     - views
   * - 1.1
     - c60d951
     - ECO=1
     - e6cad21a
     - views/1.1
   * - 1.2
     - 47518f3
     - ECO=2
     - c5379f31
     - views/1.2

``make rebuild-1.1`` (or 1.0, 1.2) builds the release's filled DEF,
abstract and timing models from its commit and fails unless the DEF has
the MD5 above and the abstract and models equal those committed in the
release.

Functional ECO
==============

Releases 1.1 and 1.2 change the RTL of train_control. Each is built as a
functional ECO on the routed database of the release before it, so that the
layout, the clock trees and the closed timing are kept. In their release
commits (1.1 at c60d951, 1.2 at 47518f3) the committed RTL, testbench,
constraints and flow scripts stay those of 1.0, and the changes are
patches in eco/1.1 and eco/1.2. There ``make ECO=1`` applies those of 1.1
to a copy of the sources in build/eco1, and ``make ECO=2`` those of 1.1 and
then 1.2 in build/eco2. Both run the same ECO stage, which takes the start
database, the name prefix (eco1, eco2) and the patched unit as inputs.
Release 2.0 starts from the sources with both sets of patches applied, and
``make RELEASE=1.1`` or ``make RELEASE=1.2`` builds either release from its
own commit (section Releases). The ECO scripts stay on main for later
changes to 2.0.

The ECO stage takes the place of detailed routing:

#. The patched RTL is synthesized on its own, with the script of 1.0.
#. scripts/eco_cones.py compares the new netlist with the synthesized netlist
   of the release before, register pin by register pin. Where the structure of a pin's
   fan-in cone differs, an SMT solver compares the two cones as functions of
   the same registers, ports and macro pins. Inside train_control the pins
   whose function differs are the changed ones. Outside it every cone must
   keep its function, and the script fails if one does not.
#. For each changed pin the new cone is copied into the database. A cone
   input that the layout already computes, by the same structure from the
   same registers, is taken from the layout, at the buffered copy of its net
   nearest to the new gate. Everything else is created (named eco1_* or
   eco2_*).
#. The pins are moved onto the new cones, and every gate of 1.0 that then
   drives nothing is removed, with its antenna diodes.
#. The new gates start at the mean place of the cells they connect to and
   are legalized with every other cell locked. Electrical repair may buffer
   only the changed nets and resize only the new gates. Only the changed
   nets lose their wires, and global and detailed routing run incrementally.
#. Antenna repair, filler cells and the GDS follow as in 1.0.

In 1.1 no flop is added, so the clock trees and the scan chains of 1.0
stand unchanged. The moved reset pins join the nearest buffer of the register
file's reset tree.

.. list-table:: ECO of release 1.1 (``make ECO=1 route``)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - train_control register pins built differently by synthesis
     - 233
   * - of them with a changed function
     - 49 (held, held_start, last_complete, drop_count[0], and the reset
       pins of the marks, synchronizers, toggle reference and adc_live_q)
   * - pins outside train_control built differently, same function
     - 3,009
   * - gates of the new cones
     - 220
   * - nets of 1.0 that the cones reuse
     - 198
   * - cells of 1.0 removed
     - 76
   * - repair buffers
     - 21

The synthesized netlist of the patched RTL, which sign-off counts, has
149,245 logic cells (56 more than that of 1.0) and the same 20,017
registers, while the layout holds the cells of 1.0 with 241 added and 76
removed.

The goals of the 1.1 sign-off configuration follow from these sizes: at most
260 cells added (the 220 cone gates and 40 for repair buffers), at most 90
removed, none resized or moved, and at most 1,000 nets rerouted. The patch
changes 429 nets, and the router also rewires some of their neighbours.

New registers
-------------

Release 1.2 adds two registers to train_control, one history flag per side
(Interface Specification, section Decision). The ECO stage handles them as
follows:

#. The cone comparison lists a register of the patched netlist that the old
   one lacks as new, and fails on one outside the patched unit. The
   registers in the unit whose clock net is built the same way (the same
   clock gate or none) are its peers.
#. A changed pin whose new function equals its old one, or its inverse or a
   constant, for each value of a single new register keeps its old cone.
   The solver proves each of these cofactors, and one two-input gate between
   the old cone, the new register and the pin replaces the new cone. Both
   before_reset_q pins of 1.2 are of this kind (old function while the flag
   is low, 0 while it is high), so the cone of the start index stays as it
   is and one nor2b gate is added per side.
#. A new register becomes the scan twin of the flop that synthesis gave it,
   under the name that synthesis gave it, so that the equivalence proof
   matches it. It is placed like the new gates, beside the cells it
   connects to, with every other cell locked.
#. Its clock pin joins the nearest leaf net of its peers that has fewer than
   eight sinks, the fanout limit of the tree. No clock buffer is added or
   moved.
#. It enters the scan chain between the two neighbours on the same clock
   tree whose chain it lengthens least, never behind a first synchronizer
   stage, so no lockup latch is needed. The stage writes the chain report
   of the new release.
#. Routing then loads all three corners, and hold repair runs in both
   modes on the patch's nets alone, with the flow's 0.1 ns margin, before
   detailed routing.

.. list-table:: ECO of release 1.2 (``make ECO=2 route``)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - train_control register pins built differently by synthesis
     - 230
   * - of them with a changed function
     - 2 (before_reset_q[0] and [1])
   * - pins outside train_control built differently, same function
     - 3,074
   * - new registers
     - 2 (history_full[0] and [1], sg13g2_sdfrbpq_1)
   * - gates: one behind each changed pin, and the registers' fan-in
     - 2 and 8
   * - nets of 1.1 that the new gates reuse
     - 19
   * - cells of 1.1 removed
     - 0
   * - repair buffers, hold buffers
     - 7, 0

Both registers join leaf nets of the core_clk tree that already clock
train_control registers, and both enter scan chain 4 without lengthening its
wiring, which then holds 1,253 flops against 1,251 in the other chains. Their
data and scan paths have at least 0.14 ns of hold slack at the fast corner
before repair, so hold repair adds nothing.

The goals of the 1.2 sign-off configuration follow from these sizes: at most
30 cells added (the 12 cells of the patch and up to 18 repair and hold
buffers), none removed, resized or moved, and at most 60 nets rerouted (the
38 that the patch changes, the repair buffers' nets and some neighbours
that the router rewires).


Release 2.0
===========

Release 2.0 is a derivative of release 1.2 with the same function, equal
at every output port in every cycle where none of its three reset mends
acts (section Resets), that spends less power and less die.
Inside an active engine of 1.2 every register is clocked in every cycle,
although most of them load once a slot of 12 cycles or less, and each
register that holds its value does so through an enable multiplexer. 2.0
puts those register banks behind clock gates of their own, downsizes cells
where setup slack allows, adds spare cells for later metal-only changes and
takes a smaller outline at the same 66% utilization. Every limit of
release 1.x applies unchanged.

The sources of 2.0 start from those of 1.2, with the patches of 1.1 and
1.2 applied once (commit f72f293). The testbench of 1.2 with its reference
model carries over, and gains runs for the three reset mends of 2.0
(section Resets). The first layout of 2.0 is that RTL, unchanged, on the
outline of 1.x with the flow of 2.0. It is the baseline of every
before-and-after figure (run record Baseline of Release 2.0).

Register banks and their gates
------------------------------

A bank is a set of flops that hold their value unless one load enable is
asserted. The Register Bank Activity table lists every core_clk register
of 1.2 in exactly one bank, with the share of cycles over the back-to-back
trains and over the whole workload run in which the bank is clocked today
and in which it loads. ``make bank-activity`` writes it from the workload
run of release 1.2, built from its own commit, with a counter bound to
every bank.

We gate a bank when it has at least 8 flops on one enable and loads in at
most half of the cycles of the trains. A gate saves, in every cycle where
its flops are clocked but do not load, the clock-pin energy of a holding
flop and the flop's share of the leaf clock tree, and costs its own
clock-pin energy in every cycle and its output arc in every cycle it is
enabled:

.. table:: Energies per cycle, typical corner

   ==================================================  =========
   Item                                                Energy
   ==================================================  =========
   clock pin of sg13g2_sdfrbpq_1, holding              0.0211 pJ
   leaf clock tree per sink, routed layout of 1.2      0.0088 pJ
   clock pin of sg13g2_slgcp_1                         0.0146 pJ
   sg13g2_slgcp_1 clock to output, when enabled        0.0139 pJ
   ==================================================  =========

A flop that is clocked but holds in every cycle therefore costs 0.0299 pJ
a cycle, or 4.7 uW at 156.25 MHz. 54 banks qualify, with 12,057 flops, and
each gets one gate per cluster of at most 20 flops of one row, 837 gates in
all. Their expected saving is 49.3 mW of the 258.2 mW of 1.2 over the
trains and 14.8 mW of its 67.0 mW over the whole run. The largest are the
prediction lines (13.7 mW), the LMS taps (9.6 mW), the sample stores
(3.2 mW), the c tables (2.9 mW) and the train configuration (2.6 mW). About
6,900 flops load in every cycle (multipliers, pipelines, SRAM input and
output registers) and 500 sit in banks under 8 flops; they stay on their
clocks as in 1.2.

The power goal of 2.0 over the back-to-back trains is 210 mW at the
typical corner, the expected 208.9 mW rounded up to the next 5 mW. The
sizing step of the layout comes on top and is not counted in it.

Each gate is an instance of the clock_gate wrapper. Inside an engine a
bank gate takes the engine's free-running clock, and its enable is the
bank's enable ANDed with the condition under which the engine clock runs,
so a bank loads in exactly the cycles where it loaded in 1.2 and no gate is
driven by another gate. A bank gate's test enable is scan_en alone: it is
open in shift and follows its enable in capture, so a fault on an enable
still changes a captured value (Design Review, row R34).

Two kinds of gate keep test_mode in their test enable, because they must
run in capture as they did in 1.2: the out_clk gate, and the engines' own
activity gates (test_mode or scan_en). The testbench's ring run raises
test_mode for a while in operation, and in 1.2 the engine clocks ran
throughout, which moved each engine's slot sequencer and, a millisecond
later, the time of one ring response by a core cycle. With the engine gates
on scan_en alone the outputs of that run were no longer equal to 1.2's
(``make trace-compare``), although the run passed. The engine clock
therefore still runs whenever test_mode is high, and inside an engine the
condition that a bank gate's enable is ANDed with is the activity enable
or test_mode. In capture a bank gate thus follows its own bank enable,
while the engine's unbanked registers run as in 1.2. The FIFO readers'
buffers load from the SRAM word read at the same edge, so their enable is
registered a cycle ahead.

.. list-table:: Clock gates of release 2.0 (synthesized netlist)
   :header-rows: 1

   * - Gates
     - Count
     - Flops behind them
   * - bank gates in the engines, 177 an engine
     - 708
     - 10,012
   * - bank gates in the readers, train control, position unit, result
       buffer and register file
     - 125
     - 1,993
   * - engine gates (registers in no bank)
     - 4
     - 6,576
   * - out_clk gate
     - 1
     - 65

A bank gate clocks 6 to 20 flops. Where a bank is wider than 20 flops, its
registers are split by bit range or by row, and a few small registers share
a cluster with a neighbour on the same enable (the train configuration's
step and set registers ride with the top byte of its weights). Each reader
holds its buffers' row enables in a new 4-bit register, one cycle ahead of
the SRAM word that they load, so the design has 20,027 registers, 8 more
than 1.2. The readers' index registers stay ungated, since their flush
depends on the same SRAM word. Removing the enable multiplexers takes
synthesis from 149,312 to 125,568 logic cells.

Power recovery sizing
---------------------

After global routing the stage loads all three corners and, once the
electrical and hold repair on the routes is done, sizes cells down within
their footprint on paths whose setup slack at the slow corner exceeds 5%
of their clock's period (0.32 ns on core_clk, 2 ns on the 40 ns shift
clock). The share is added to the constraints' 3% setup uncertainty while
the step runs, so the repair aims at zero slack and no path crosses the
margin. Paths already under the margin keep their cells, and so do SRAM
pins, clock drivers, the scan-enable and reset trees, pads and fixed cells
(the spares among them). A buffer ahead of reset pins taken from buf_4 to
buf_1 in a trial left its net with a coupling swing of 0.64 of the supply,
hence the reset trees. Hold is repaired at every corner in both modes
afterwards. On the baseline netlist the step downsized 2,656 cells and
upsized 175, for 6,243 um2 (0.23%) and 1.1 mW with a vectorless activity
(run record Power Recovery after Global Routing). On the layout of 2.0 it resized 2,861
cells for 6,283 um2 (0.24%) and 0.8 mW with the same vectorless activity
(run record Closure of Release 2.0).

Repair on the extracted routes
------------------------------

Every stage up to global routing estimates wires with the platform's
nominal layer RC at every corner, while sign-off extracts the routed design
with the kit's nominal rules and times the slow corner at 1.12 times that
capacitance. Long nets from small gates lose the most. On the first layout
with the reset mends one path had +0.64 ns by the global-route estimate and
-0.164 ns at sign-off, and two buf_1 stages of the core_clk tree put a
train_control bank 0.07 ns behind the other registers. After detailed
routing the design is therefore extracted as sign-off extracts it, and the
route stage sizes the cells of every path under 0.1 ns of setup slack at
the slow corner and, while a clock's sinks spread over 0.55 ns, the slowest
buf_1 or buf_2 on the path of its latest sink. Every other cell stays
locked, and only the nets of the sized cells are routed again.

Spare cells
-----------

Spare groups for later metal-only changes stand on a 180 um grid over the
four engine regions and the centre column, each of two scan flops, a NAND2,
a NOR2, two inverters, a mux2, an a21oi and a buffer, named
spare_<group>_<cell>. They are added once placement is legal, before the
clock trees, fixed in place and kept out of repair and of the scan chains.
Their inputs are tied, the resets high and the rest low, with at most 8
pins on one tie cell (the sign-off fanout limit), and their outputs are
left open. Each spare flop's clock pin joins core_clk, so the tree builder
gives it a leaf like any register, and no check meets an unclocked or
unconstrained flop. Grid points within 10 um of a macro halo are skipped.
On the routed layout of 2.0 there are 112 groups with 1,456 cells and
24,589 um2, 0.95% of the standard-cell area, counted apart from the
function's cells. The integration notes list them by type and place.


Test clocks in shift
--------------------

In shift every tree takes core_clk from the pad through its test mux. The
ADC, ring and output trees are short, so with their test inputs on the
core_clk root their port registers saw the clock about 1 ns before the
core_clk registers (1.46 ns of port skew on the baseline and on the first
layouts of 2.0, where the sign-off command allows 1.2 ns in shift). After
the trees are built, each mux's test input moves to the ungated core_clk
tree net whose arrival, with the mux and its own tree, brings the mux's
registers nearest to the mean arrival of the core_clk registers, counting
0.15 ns a mm for the wire to the mux. Nets behind a clock gate are passed
over, so the trees run in capture as before. In func the test inputs are
disabled, so nothing changes there.

.. list-table:: Test-input taps at the tree stage (placement estimates, slow corner)
   :header-rows: 1

   * - Clock
     - On the root (ns)
     - Tapped (ns)
     - Aim (ns)
   * - adca_clk
     - 0.593
     - 1.457
     - 1.680
   * - adcb_clk
     - 0.888
     - 1.356
     - 1.382
   * - ring_clk
     - 0.421
     - 1.983
     - 2.039
   * - out_clk_int
     - 0.780
     - 1.688
     - 1.785


New outline
-----------

The first full pass of 2.0 (the gated RTL, its spare cells and the flow of
2.0 on the 3006 um die of 1.x) routed 2.565 mm2 of standard cells and
0.027 mm2 of spares beside the 0.738 mm2 of SRAMs, 64.1% of the old core
(run record First Full Pass of Release 2.0 and the RTL Freeze). With that pass the RTL of 2.0
is frozen, and the outline follows from 66% utilization of those cells,
spares included:

.. list-table:: Outline of release 2.0
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - routed cells, spares and SRAMs
     - 3.330 mm2
   * - core at 66%
     - 5.046 mm2, 2246.4 um square
   * - die, 2246.4 + 2 x 332.64 rounded up
     - 2912 um, 8.48 mm2
   * - release 1.x
     - 3006 um, 9.04 mm2

The pad ring, the pad order, the SRAM arrangement and the data flow stay
those of 1.x and move in with the core edge. The die area is a goal of the
sign-off configuration (at most 8,480,000 um2). Later RTL changes need a
reason from a report, a review or a failing test.

Bands outside the core
~~~~~~~~~~~~~~~~~~~~~~

Between the die edge and the core lie the seal ring, the bond pads, the IO
row and the core power ring. Release 1.x gave them 362.88 um on each side
(140 um outside the IO row, 180 um of IO row and 42.88 um for the ring and
its gaps), sized like the reference platform. For release 2.0 each band is
sized from the kit's rules and from the current that the core ring has to
carry. Together the bands take 332.64 um. This is eleven steps of 30.24 um,
so rows and tracks still start on the same grid, and the die shrinks by
about 60 um for any core.

.. list-table:: Bands from the die edge to the core edge
   :header-rows: 1
   :widths: 22 10 14 54

   * - Band
     - Width (um)
     - From the edge (um)
     - Reason
   * - seal ring
     - 36.4
     - 0 to 36.4
     - The kit's seal ring script leaves 25 um free inside the EdgeSeal
       boundary at the die edge. It then draws a 4.2 um Passiv ring
       (Seal.e), a 3.0 um space and a 4.2 um ring of Activ, all metals and
       vias (Seal.a asks at least 3.5 um). The 45-degree corners reach
       46.9 um in along the diagonal, well clear of the corner cells.
   * - space to the bond pad
     - 23.6
     - 36.4 to 60
     - The kit recommends 25 um from the seal ring to a wire-bonded pad
       opening (Pad.dR, the hard limit Pad.d is 7.5 um). The opening of
       bondpad_70x70 lies 2.135 um inside its metal, so the metal must stay
       22.87 um from the ring. The remaining 0.74 um rounds the pad ring
       offset up to a whole micron, because pads are placed on 1 um sites.
   * - bond pad
     - 70
     - 60 to 130
     - bondpad_70x70.
   * - bond pad to IO row
     - 0
     - 130
     - The bond pad overlaps the IO cell's pad pin, which lies on the
       cell's outer edge, and is connected to it by abutment.
   * - IO row
     - 180
     - 130 to 310
     - IO cells are 80 x 180 um and corner cells 180 x 180 um.
   * - gap to the core ring
     - 5.64
     - 310 to 315.64
     - TM1.b asks 1.64 um from the ring to the TopMetal1 supply rail that
       runs 2 um inside the IO row. The gap takes whatever the 30.24 um
       step leaves over, and signals from the IO cells cross it below
       TopMetal1.
   * - core ring
     - 12
     - 315.64 to 327.64
     - Two 5 um rings, 2 um apart (see below).
   * - ring to core
     - 5
     - 327.64 to 332.64
     - The ring's core offset stays at release 1.x's 5 um. TM2.b would allow
       2 um, but the 30.24 um step leaves room for the wider gap.

In the flow settings the first four bands form the pad ring offset (130 um)
and all eight the core offset (332.64 um). Note that the bond pad and IO cell
meet as in release 1.x, so the pad opening stands 8.1 um from the first Activ
of the IO cell (2.135 um in the bond pad and 6.0 um in the cell). The kit
recommends 11.2 um (Pad.d1R). The rule is not part of the main rule deck, and
a gap would need a strap between bond pad and cell.

Core ring
^^^^^^^^^

Every VDD and VSS pad sits near a corner of the die, two pairs at each corner.
A ring side is fed from both of its ends and passes current on to the mesh
stripes that end on it, so no piece of the ring carries more than the current
of one supply pad. The IO cells, fillers and corner cells also carry core
supply rails of their own (18 um of TopMetal1 for each net, with Metal3 to
Metal5 below), which abut all round the IO row and are strapped to the ring at
every pad. The ring shares the current with these rails, so taking all of it
on the ring is on the safe side.

The typical figure is the operating power over the back-to-back trains,
258.2 mW less the 22.3 mW of the pads. The other corners are scaled by the
energy per transition in the kit's Liberty files. For the flops' clock pins
and the clock buffers, which draw most of the power, that energy is 0.78 to
0.80 times the typical figure at the slow corner and 1.38 to 1.47 times at
the fast corner. Logic gates span 0.79 to 0.85 and 1.29 to 1.70, and make up
a tenth of the power. We take 0.85 and 1.5 for the whole core. Leakage stays
under 1 mW at every corner.

.. list-table:: Core supply current
   :header-rows: 1
   :widths: 40 20 20 20

   * - Corner
     - Core power (mW)
     - Current (mA)
     - Per supply pad (mA)
   * - slow, 1.08 V, 125 C
     - 200.5
     - 185.7
     - 23.2
   * - typical, 1.20 V, 25 C
     - 235.9
     - 196.6
     - 24.6
   * - fast, 1.32 V, -40 C
     - 353.9
     - 268.1
     - 33.5

The kit allows 15 mA per um of TopMetal1 width and 16 mA per um of
TopMetal2, for 11 years at 105 C. The slow corner runs at 125 C, where we
derate both by Black's law (current exponent 2, activation energy 0.7 eV,
our assumption rather than a kit figure) to 8.7 and 9.3 mA/um. TopMetal1,
with the lower limit, sets the width.

.. list-table:: Least ring width for the current of one supply pad
   :header-rows: 1
   :widths: 55 25 20

   * - Case
     - Limit (mA/um)
     - Width (um)
   * - fast corner current, limit at 105 C
     - 15
     - 2.2
   * - slow corner current, limit at 125 C
     - 8.7
     - 2.7
   * - fast corner current, limit at 125 C (no corner has both)
     - 8.7
     - 3.8

We make the ring 5 um wide. It carries 75 mA at the kit's limit, and 44 mA
derated to 125 C, which is 1.3 to 3.4 times the cases above. It is also the
widest ring to which TM2.bR does not apply. That rule keeps TopMetal2 lines
5 um apart only where one of them is wider than 5 um over more than 50 um,
so the two rings can stand at TM2.b's 2 um (TM1.b is 1.64 um). A 6 um ring at
2 um fails the TopMetal2 spacing check on the north and south sides. The pad
straps, mesh stripes and pad cells are unchanged.

The narrower ring raises the static drop a little. With placement-level
power at the typical corner (a uniform activity of 0.2), the median drop on VDD rose from 1.62% (10 um
ring, 3006 um die) to 1.81% (5 um ring, 2946 um die), and on VSS from 1.41%
to 1.61%. Scaled the same way, the 1.63% of release 1.2 would become about
1.8%, against a limit of 3%.

Die size
^^^^^^^^

The die side is the core side plus twice 332.64 um, rounded up to a whole
micron. The east side must also hold its 26 pads of 80 um with at least 1 um
between neighbours and at both ends, which the IO fillers can fill, plus
the pad ring offset and the corner cell at each end.

.. list-table:: Die side
   :header-rows: 1
   :widths: 52 16 16 16

   * - Case
     - Core (um)
     - Die, release 1.x bands (um)
     - Die, new bands (um)
   * - the release 1.x core, 2280.00 x 2279.34 um
     - 2280
     - 3006
     - 2946
   * - 0.2 mm2 less standard-cell area, 2.492 mm2 of cells and 0.738 mm2
       of SRAMs at 66%
     - 2212.2
     - 2938
     - 2878
   * - east side, 26 x 80 + 27 x 1 + 2 x (pad ring offset + 180)
     -
     - 2747
     - 2727

At 2946 um the core keeps its 603 rows and gains one site column
(2280.48 x 2279.34 um), and the SRAMs stand where they stood at 3006 um,
relative to the core edges. The die is still set by the core and not by the
east pads. It would be pad-limited only below 2.07 mm2 of standard cells
at 66%.
