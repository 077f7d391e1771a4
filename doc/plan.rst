==================================
Fatsia-BPM design specification
==================================

Fatsia-BPM is a beam position processor for one four-electrode stripline
pickup of a linac. Bunches arrive 80 ns apart, and each one overlaps the cable
reflections of the bunches before it. The chip digitizes the four electrode
signals with two external dual-channel 12-bit ADCs at 50 MS/s, cancels the
reflections in one engine per electrode, and reports X, Y and intensity for
every bunch of a 256-bunch train. It is built flat, as one level with its pad
ring, in IHP SG13G2, with a 156.25 MHz core clock, about 97,000 cells and
twelve SRAMs.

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
     - pointer synchronizer, read pointer, lap check, delivery to two engines
   * - train_control
     - 1
     - core_clk
     - pairs the trigger events of both ADCs, starts, holds, drops and aborts
       trains for both planes at once
   * - cancel_engine
     - 4
     - core_clk (gated)
     - matched filter, loop correction, multiply lanes, prediction line,
       LMS, c table, two 64x64 tap SRAMs
   * - position_unit
     - 1
     - core_clk
     - plane pairing, two dividers, intensity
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
     - configuration, shadow copies, status, counters, tap access
   * - clock_reset
     - 1
     - all
     - test clock muxes, out_clk divider and forwarding flop, reset
       synchronizers, soft reset gating

Electrodes 0 and 1 are ADC A channels 0 and 1 (+x and -x), electrodes 2 and 3
are ADC B channels 0 and 1 (+y and -y).


Cancellation engine
===================

Slots and windows
-----------------

We work in bunch slots of four samples. Bunch n has slot samples 4n to 4n+3
and an eight-sample window 4n to 4n+7, which overlaps the next bunch's slot.
The engine processes one slot in 12 core cycles, and slots arrive every 12.5
cycles (four samples of 20 ns at 6.4 ns). The engine is slightly faster than
the ADC and stalls when the four samples of the next slot are not yet in the
FIFO. It keeps the samples of the current window and reads each FIFO word
once.

The channel model has T = 12 x LANES taps (84 at the planned LANES = 7). It is
applied by LANES multiply lanes. Lane L multiplies a bunch's amplitude by taps
12L to 12L+11, one tap per cycle, and adds each product into the prediction
line, which has one 24-bit entry per tap and shifts by four entries at the end
of each slot. With 12 taps a lane covers 12 x 20 ns = 240 ns of reflections,
and adding lanes does not change the throughput.

Tap layout
----------

Each engine keeps five tap sets in two 64x64 SRAMs. Word 12s+j of SRAM 0 holds
taps j, 12+j, 24+j and 36+j of set s, and the same word of SRAM 1 holds taps
48+j, 60+j, 72+j and 84+j. One read of each SRAM per cycle therefore feeds all
eight possible lanes, and the five sets fill 60 of the 64 words. Every write is
a whole word and the bit masks are tied high, which matters for hold (see
Hold budget).

The bunch loop
--------------

The amplitude of bunch n depends on bunch n-1, whose reflections fall into
window n with taps 4 to 11. Taking them from the line would put the whole lane
pass of bunch n-1 inside the loop. Instead, the matched filter of window n
uses the line as it stands after bunch n-2, and the share of bunch n-1 is
subtracted as c x a(n-1), where c = m(0)h(4) + ... + m(7)h(11) for the
selected tap set. That correction is one multiply and one subtraction, and
the loop path is three pipeline stages. The lanes still add the full prediction
of bunch n-1 for the later windows. The reference model defines the amplitude
in exactly this form, and the Interface Specification gives it bit for bit.

Slot schedule
-------------

The table shows slot n. In it the lanes add the prediction of bunch n-1, and
the filter forms a(n) from window n. A tap read in cycle j reaches the SRAM
read registers at the end of that cycle, the 16x16 product takes two stages
and the add into the line one more. A tap read in cycle j is therefore in the
line at the end of cycle j+3.

.. list-table:: Slot schedule (slot n)
   :header-rows: 1
   :widths: 7 23 35 35

   * - Cycle
     - Tap SRAMs
     - Lanes (bunch n-1)
     - Window n and loop
   * - 0
     - read word 12s+0
     - a_line(n-1) taken
     -
   * - 1
     - read word 12s+1
     - taps of word 0 in the multipliers
     -
   * - 2
     - read word 12s+2
     -
     - last product of bunch n-2 (tap 11) lands
   * - 3
     - read word 12s+3
     - tap 0 product in entry 4n-4
     - residuals 16x - P of the eight window samples taken
   * - 4
     - read word 12s+4
     -
     - m(i) x r(i), first stage
   * - 5
     - read word 12s+5
     -
     - m(i) x r(i), second stage
   * - 6
     - read word 12s+6
     - entries 4n-4 to 4n-1 final (residuals for LMS)
     - adder tree gives s(n), c x a_line(n-1) first stage
   * - 7
     - read word 12s+7
     - tap 4 product lands in window n, after the filter took it
     - u(n) = s(n) - correction
   * - 8
     - read word 12s+8
     -
     - a(n) rounded and saturated, a_line(n) chosen
   * - 9
     - read word 12s+9
     -
     - a(n) to the position unit, LMS decision for bunch n
   * - 10
     - read word 12s+10
     -
     -
   * - 11
     - read word 12s+11
     - line shifts by four at the end of the slot
     -
   * - 12
     - tap or c job (13-cycle slot only)
     -
     -

Cycles 0 to 11 belong to the lanes whenever the bunch of the lane pass adds
to the line. Cycle 12 exists only in a 13-cycle slot. The engine adds it while
a tap access from the ring or a c recomputation is pending and the slot has no
free SRAM cycle, and the job takes one access of each SRAM in it. When the
bunch of the lane pass adds nothing (a pilot-train bunch below the LMS
threshold), all twelve cycles are free, and jobs and the LMS write-back use
them without a 13th cycle. The stages within a slot are our
planning schedule. The fixed points are one SRAM word per cycle, the window
taken before bunch n-1 reaches it, and the three-stage loop of cycles 6 to 8.

LMS
---

Pilot trains of isolated bunches keep the taps matched to the cables. In a
pilot train, each bunch n at or above the LMS threshold can start an update
of the selected set. The engine captures the taps as bunch n's lanes read
them and builds each new tap as its residual becomes final, four taps per
slot. The last residual is final after bunch n + 3 x LANES - 1, and a bunch
whose window runs past bunch 255 is skipped and counted, as is a bunch that
comes while an update is still pending. The new set goes back in one slot,
in the lane pass of the first bunch from n + 3 x LANES on that adds nothing
to the line, whose twelve free cycles take the twelve words of each SRAM. The
new c is loaded in the same slot, and each bunch sees either the old set with
the old c or the new set with the new c. A pending update is dropped at the
end or abort of a train.

The c table
-----------

The engine holds c for all five sets. It is recomputed after reset, after any
write to a matched-filter weight and after any tap write, and c_stale is high
until it is done. A recomputation reads taps 4 to 11 of each set, which are
eight words of SRAM 0 per set, 40 reads in all. A train does not start while
any engine's table is stale, and at its start the engine takes c of the
selected set.


Trains and output
=================

Each ADC domain counts trigger events in two bits and marks the first sample
written after each one. train_control pairs the two sides by their counts and
decides for both planes at once. X and Y therefore always come from the same
train and the same slots. A train starts at the marked sample less the
pre-trigger offset, rounded down to the slot grid that each ADC's slot-phase
register sets, and runs 256 slots. A trigger that comes during a train is held, and its
train starts when the running one ends if its samples are still in the
buffer. When its first sample follows right after the last slot of the running
train, the engines keep their line and the two trains run back to back. The
full rules are in the Interface Specification, section Trains.

The output unit sends a buffer of 768 words at one word per 12.8 ns, which
takes 9.8 us against the 20.5 us that a train lasts.


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 22 10 54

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
     - divider flop on core_clk, test mux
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
     - each clock from its pad or divider, resets as below
   * - shift
     - 1
     - 1
     - all trees driven from the core_clk pad through their test muxes and
       timed as one clock core_clk at 40 ns, reset synchronizers
       bypassed to rst_n, soft resets gated off

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 20 50

   * - From
     - To
     - Scheme
   * - ADC write pointer (Gray)
     - core_clk
     - two-flop synchronizer, maximum delay 6.4 ns
   * - trigger event (address and count)
     - core_clk
     - data held in the ADC domain, qualified by a toggle synchronizer
   * - trig pad
     - adca_clk, adcb_clk
     - two-flop synchronizer in each domain
   * - ADC reset state
     - core_clk
     - two-flop synchronizer into train_control
   * - register requests and responses
     - ring_clk and core_clk
     - toggle handshake with held data, both ways
   * - core_clk to out_clk_int
     -
     - synchronous, timed as related clocks
   * - rst_n and soft resets
     - every domain
     - reset synchronizer in the domain

Resets
======

The rst_n pad resets all domains, and four soft resets from the register
file reset one domain each, each released by a synchronizer in its domain. In test_mode the
synchronizers are bypassed to rst_n and the soft resets are gated off, so
scan shift can not fire a reset. What each reset does, its minimum length
and the port behaviour are in the Interface Specification, section Resets.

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
     - readers, train_control, engines, position_unit, result_buffer write
       side
     - rst_n, SOFT_RESET[2]
   * - rst_out_n
     - out_clk_int
     - output_port, result_buffer read side
     - rst_n, SOFT_RESET[3]
   * - rst_ring_n
     - ring_clk
     - register_ring
     - rst_n
   * - rst_regs_n
     - core_clk
     - register_file
     - rst_n

The out_clk divider and the forwarding flop are reset by rst_n alone. They
keep out_clk_int running through an output soft reset, because its
synchronizer needs those edges to release it, and the receiver keeps its
clock.


Floorplan
=========

Core and die size
-----------------

The core is sized from the cell estimate at 66% utilization, counted as the
router reports it (cell and macro area over core area).

.. list-table:: Area estimate
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Arithmetic
     - Area (mm2)
   * - mission logic, 97,000 cells at 18.5 um2
     -
     - 1.795
   * - scan flops (63.5 against 49 um2), trees, repair, hold cells
     -
     - 0.35
   * - standard cells
     -
     - 2.14
   * - eight 64x64 SRAMs
     - 8 x 784.48 x 64.36 um
     - 0.404
   * - two 256x48 SRAMs
     - 2 x 596.48 x 118.78 um
     - 0.142
   * - two two-port 256x32 SRAMs
     - 2 x 702.83 x 136.97 um
     - 0.193
   * - macros
     -
     - 0.738
   * - cells and macros
     -
     - 2.88
   * - core at 66%
     - 2.88 / 0.66
     - 4.36

A square core of 4.36 mm2 is 2088 um wide, and we round up to 2100 um
(4.41 mm2, 65% by the count above). The 20 um halos add at most 0.415 mm2
around the macros, less where a macro sits on the core edge. The cells then
fill 2.14 / (4.41 - 0.738 - 0.415) = 66% of the rows left to them, and local
density stays at the target even with the halos.

The IO cells are 180 um deep, and we leave 57.5 um on each side between the
pad ring and the core for the core power ring. The die is therefore
2100 + 2 x (180 + 57.5) = 2575 um square, 6.63 mm2. The outline is fixed at
RTL freeze from the routed area of the first full pass, with scan, trees and
repair in it.

Pad ring
--------

Between the 180 um corner cells a side has 2575 - 2 x 180 = 2215 um, which
takes 27 IO cells of 80 um. Each side carries two core supply pairs and one IO
supply pair, and the east side a second IO pair for its 16 mA drivers.

.. list-table:: Pads per side
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Side
     - Signals
     - Signal pads
     - Supply pads
     - Total
     - Free sites
   * - North
     - core_clk, ring_clk, rst_n, trig, ring_in, ring_frame, ring_out,
       test_mode, scan_en
     - 9
     - 6
     - 15
     - 12
   * - East
     - out_clk, out_data[15:0], out_valid
     - 18
     - 8
     - 26
     - 1
   * - South
     - adcb_clk, adcb_data[11:0]
     - 13
     - 6
     - 19
     - 8
   * - West
     - adca_clk, adca_data[11:0]
     - 13
     - 6
     - 19
     - 8

The east side is nearly full. It needs 26 x 80 + 2 x 180 = 2440 um, and a
die below 2440 um would need east supply pads moved to the corners of the
neighbouring sides.

Macro placement
---------------

The floorplan follows the data flow. Each engine sits between its own two tap
SRAMs with both pin edges facing it, lanes 0 to 3 and the head of the line
against SRAM 0, lanes 4 to 6 against SRAM 1. Four 784 um wide SRAMs of one
half leave a centre column of 2100 - 2 x 784 = 532 um.

* West half. Engine 0 in the north-west and engine 1 in the south-west.
  Engine 0's SRAM 0 is at the north core edge, engine 1's at the south edge,
  and their SRAM 1s stand back to back across the middle, all four from
  x = 0 to 784 um.
* East half. Engines 2 and 3 the same way, from the east edge inward.
* FIFO A stands turned at the west edge of engine 0's quadrant with its pins
  facing east, and adc_capture A sits at the ADC A pads beside it.
* FIFO B stands turned in the south of the centre column with its pins facing
  east toward engine 3, with adc_capture B at the ADC B pads below it.
* The two result SRAMs stand turned at the east edge, one in each east
  quadrant, with result_buffer beside them and output_port at the east pads.
* The centre column holds train_control, the position unit, the register file
  and the clock root, and register_ring sits at the north pads.

Each engine is placed in a region, not a fence. SRAMs keep a 20 um halo, their
read registers are placed at the pins, and placement blockages keep logic out
of the narrow channels.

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
Liberty views and the targets. None of them is a layout measurement. Those go
in the run records.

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
it. A 16x16 multiply needs two stages, while a 44-bit add with saturation fits
in one.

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
bunch n+1's. The correction term brings the loop down to three stages: the
partial products of c x a_line(n-1), then the final add with its rounding and
the subtraction from s(n), then rounding, saturation and the pilot threshold.
The c x a product is 35 by 16 bits and u(n) is 44 bits. The largest of the
three stages is a 51-bit and a 44-bit add in series, which fits in one stage.
Eight of the eleven cycles are left over, and the loop does not limit the
initiation interval.

FIFO depth and start latency
----------------------------

A train's first sample S must still be in the FIFO when the reader first reads
it. With the offset P at its maximum of 250 and the rounding to the slot grid
adding up to 3, S lies up to 253 samples before the marked sample T. Word S
is overwritten by sample S + 256 = T + 3, which is written 60 ns after T.

.. list-table:: Start latency at P = 250, worst rounding
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ns
   * - the other ADC marks up to one sample later
     - 20.0
   * - event toggle synchronizer, up to three core cycles
     - 19.2
   * - pairing and start index, one cycle
     - 6.4
   * - first read request, one cycle
     - 6.4
   * - first read of S after T is written
     - 52.0
   * - time until T + 3 overwrites S
     - 60.0

The first read must therefore come before the third sample after the mark is
written, which leaves the start logic about one core cycle of slack. A start
latency of four samples, which is enough with the offset alone
(250 + 4 < 256), would lose the oldest words whenever the rounding adds two or
three. Because the reader checks the lap count of each word, a late start is
flagged as an overrun and the train aborts rather than using wrong samples.

Once the first read is in time, the later ones are too. The engine takes a
slot in 12 cycles while the ADC delivers one in 12.5, and the reader gains
0.5 cycle per slot on the writer, 128 cycles (41 samples) over a train.
A 13-cycle slot gives 0.5 cycle back. A full c recomputation during a train
without free SRAM cycles costs up to 40 such slots, and a tap write two more
for the read and write of its word. That is 21 cycles, or 6.7 samples of
backlog. At offsets up to 243 this always fits (S + 256 is then written at
least 200 ns after the mark, 148 ns or 23 cycles after the first read). Above 243, a write to a matched-filter weight or a tap within
the first 40 slots of a train can let the writer overtake the reader, and the
train aborts with an overrun.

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

The divider flop, the clock mux and the short out_clk_int tree lie on the data
side only and move the change later, toward the middle of the window at
4.0 ns. Data and clock leave through the same kind of 16 mA pad into 8 pF, so
the pad delay cancels except for its own rise and fall difference, which the
port budgets of sign-off measure at every corner.

Hold budget
-----------

Hold buffers must stay under 2% of the standard-cell area, 0.02 x 2.14 mm2 =
42,800 um2. We split it by path class.

.. list-table:: Hold-buffer budget by class
   :header-rows: 1
   :widths: 40 12 18 30

   * - Class
     - Share
     - Area (um2)
     - Delay cells of 16.3 um2
   * - SRAM pins
     - 0.8%
     - 17,100
     - about 1,050
   * - within domains and ADC inputs
     - 0.5%
     - 10,700
     - about 650
   * - crossings
     - 0.2%
     - 4,300
     - about 260
   * - scan shift
     - 0.5%
     - 10,700
     - about 650
   * - total
     - 2.0%
     - 42,800
     -

The four classes add up to the whole limit, and a class that overruns must be
paid for by another.

The SRAM data inputs need about 1.0 ns of hold at the slow corner. Delay cells
on the 672 data-input pins alone would take half of the whole budget, and the
bit-mask pins as much again, so the masks are tied high. The FIFO write ports
are launched from falling-edge registers, which gives them half an ADC period
of hold. On the
core side the early SRAM clock takes most of the requirement and delay cells
take the rest, counted as the SRAM pin class.

The input pad falls 0.68 to 0.94 ns but rises in 0.13 ns at the slow corner.
An ADC bit captured on the falling clock edge therefore sees the late falling
clock against an early rising data edge and misses hold by up to 0.6 ns. Each
of the 24 falling-edge capture registers gets two delay cells,
24 x 2 x 16.3 = 784 um2, inside the class within domains and ADC inputs. The
rising-edge bits need none as long as the capture tree stays short.

Throughput
----------

The engine's initiation interval of 12 cycles is below the 12.5 cycles at
which slots arrive, and each plane's divider delivers one quotient per 12
cycles. The design therefore runs at the ADC rate, one bunch per 12.5 core
cycles per electrode, with trains back to back. The sustained workload of the
testbench prints ``FIGURE bunch_cycles X``, where X is the number of core_clk
cycles between the first output words of the first and the last of several
back-to-back trains, divided by the bunches in between, to one decimal. With
the ADCs at 20 ns it is 3200 / 256 = 12.5.


Scan
====

Every flop becomes a scan flop after the floorplan, and the chains are
stitched after global placement. The scan flops add 0.23 mm2 at 14.5 um2
each, which is about 16,000 flops. The 16 chains hold about 1,000 flops each
and load in about 40 us.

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
     - by clock tree, then by placement
   * - tree changes
     - lockup latch (sg13g2_dllrq_1) at every step from one tree to another
   * - chain ends
     - never on the first stage of a synchronizer
   * - scan_en
     - buffer tree from the north pad
   * - shift clock
     - core_clk pad, 40 ns, all five trees through their test muxes

The scan port budgets below are provisional. They hold until the shift-mode
constraints are final, and those constraints then take precedence.

.. list-table:: Scan port budgets (provisional)
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Budget
     - Against
   * - adca_data[11:0], adcb_data[3:0]
     - input 2 to 16 ns
     - core_clk at 40 ns
   * - out_data[15:0]
     - output 0 to 16 ns
     - core_clk at 40 ns
