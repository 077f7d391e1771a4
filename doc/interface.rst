=====================================
Fatsia-BPM interface specification
=====================================

Seen from its pins, Fatsia-BPM takes samples of four electrodes from two
dual-channel ADCs, starts a train of 256 bunches on each trigger, and sends
X, Y and intensity of every bunch of the train on the east bus once the train
is complete. A serial register ring sets it up and reads its status and
counters. This document gives everything that a testbench needs to predict
the chip bit for bit. How the design works, and where its sizes and margins
come from, is in the Design Specification.

The top level is bpm_top with the parameter LANES (legal 3 to 8), which is
built at its default of 3. T = 12 x LANES is the number of taps per
electrode, 36 at LANES = 3.


Ports
=====

Every signal passes a kit IO cell. Input delays are taken at the pad against
the named clock edge.

.. list-table::
   :header-rows: 1
   :widths: 13 6 6 19 7 49

   * - Port
     - Dir
     - Width
     - IO cell
     - Side
     - Timing
   * - adca_clk
     - in
     - 1
     - sg13g2_IOPadIn
     - west
     - 20 ns from ADC A, asynchronous to every other clock
   * - adca_data
     - in
     - 12
     - sg13g2_IOPadIn
     - west
     - changes 1.0 to 4.5 ns after either edge of adca_clk, captured on the
       next edge
   * - adcb_clk
     - in
     - 1
     - sg13g2_IOPadIn
     - south
     - 20 ns from ADC B, asynchronous to every other clock
   * - adcb_data
     - in
     - 12
     - sg13g2_IOPadIn
     - south
     - as adca_data, against adcb_clk
   * - out_clk
     - out
     - 1
     - sg13g2_IOPadOut16mA
     - east
     - 12.8 ns, core_clk / 2, 50% duty, 8 pF
   * - out_data
     - out
     - 16
     - sg13g2_IOPadOut16mA
     - east
     - changes 1.0 to 7.0 ns after the rising edge of out_clk, 8 pF
   * - out_valid
     - out
     - 1
     - sg13g2_IOPadOut16mA
     - east
     - as out_data
   * - core_clk
     - in
     - 1
     - sg13g2_IOPadIn
     - north
     - 6.4 ns
   * - ring_clk
     - in
     - 1
     - sg13g2_IOPadIn
     - north
     - 100 ns, asynchronous
   * - rst_n
     - in
     - 1
     - sg13g2_IOPadIn
     - north
     - asynchronous, active low, at least 100 ns
   * - trig
     - in
     - 1
     - sg13g2_IOPadIn
     - north
     - asynchronous, high and low for at least 60 ns each
   * - ring_in
     - in
     - 1
     - sg13g2_IOPadIn
     - north
     - valid 45 ns after the rising edge of ring_clk, sampled on the next
   * - ring_frame
     - in
     - 1
     - sg13g2_IOPadIn
     - north
     - as ring_in
   * - ring_out
     - out
     - 1
     - sg13g2_IOPadOut16mA
     - north
     - changes after the rising edge of ring_clk, valid 40 ns before the
       next, 8 pF assumed
   * - test_mode
     - in
     - 1
     - sg13g2_IOPadIn
     - north
     - static, 0 in function
   * - scan_en
     - in
     - 1
     - sg13g2_IOPadIn
     - north
     - static, 0 in function

In scan shift (test_mode and scan_en at 1) adca_data[11:0] and adcb_data[3:0]
are the inputs of chains 0 to 15 and out_data[15:0] their outputs, with every
clock taken from the core_clk pad at 40 ns. Scan timing is in the Design
Specification, section Constraints.


ADC samples
===========

Samples are 12-bit two's complement. Each channel uses six pins,
adca_data[5:0] for channel 0 and adca_data[11:6] for channel 1 (adcb_data
likewise). On pin k of a channel the ADC drives sample bit k in the half
period after a rising edge of its clock, which the chip captures on the
falling edge, and bit k+6 in the half period after the falling edge, captured
on the next rising edge. A sample is complete at that rising edge. Its bits
11:6 are those captured there and its bits 5:0 those captured at the falling
edge just before. Each ADC clock brings one sample per channel.

For example, channel 0 sending 0x5A3 drives 0x23 (bits 5:0) on adca_data[5:0]
after a rising edge and 0x16 (bits 11:6) after the following falling edge.
The sample is complete at the next rising edge.

Electrode 0 is ADC A channel 0 (+x), electrode 1 ADC A channel 1 (-x),
electrode 2 ADC B channel 0 (+y) and electrode 3 ADC B channel 1 (-y).

Write index and FIFO word
-------------------------

Each ADC side counts the samples it has written since its reset in a 15-bit
write index. The first sample completed after the reset is released has index
0. A sample is stored at FIFO address index[7:0] in a 32-bit word.

.. list-table:: FIFO word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - 11:0
     - channel 0 sample
   * - 23:12
     - channel 1 sample
   * - 24
     - trigger mark
   * - 31:25
     - lap, write index bits 14:8

The reader compares the lap field with bits 14:8 of the index it expects, so
a word overwritten one lap later is detected as an overrun.

Trigger and mark
----------------

trig is synchronized into each ADC domain. Let R1 be the first rising edge of
the ADC clock at which trig, at the core side of its pad, is high. The marked
sample is the one completed at rising edge R1 + 3, and its write index is the
mark T. A trig pulse that is high at no rising edge is not seen. Each rising
edge of the synchronized trig increments that side's 2-bit event count, and
the event (count and T) goes to train_control. Because the two ADCs are
asynchronous, one trigger can give marks up to one sample apart in time on the
two sides. STATUS holds T mod 4 of both sides for the last paired event.


Output bus
==========

When a train's result buffer is complete, the chip sends 768 words, for
n = 0 to 255 the words X(n), Y(n) and I(n) in that order, one word per
out_clk period without gaps, with out_valid high. Otherwise out_valid is
low and out_data is 0. Data changes within 1.0 to 7.0 ns after a rising edge
of out_clk (about 3 ns by design), and the receiver captures each word at the
rising edge of out_clk that follows the change. The output soft reset
changes the bus within the same window, so a word that has started is
always held for its whole out_clk period.

.. list-table:: Output words
   :header-rows: 1
   :widths: 15 85

   * - Word
     - Meaning
   * - X(n)
     - horizontal position (E0 - E1) / (E0 + E1) scaled by 2^15, signed, or
       0x8000 when the x sum is at or below POSITION_THRESHOLD
   * - Y(n)
     - vertical position from electrodes 2 and 3, the same way
   * - I(n)
     - intensity, the mean of the four amplitudes, signed, never 0x8000 in a
       normal bunch

A bunch whose train was aborted before it was processed is sent as the
triplet 0x8000, 0x8000, 0x8000. I is clamped to -32767, so only an aborted
bunch has I = 0x8000, and X or Y alone at 0x8000 means no position in that
plane.

Buffers alternate. The output of one train takes 9.8 us, well inside the
20.5 us of the next. Trains that start 1024 samples or more apart never find
both buffers full. A train that starts soon after an abort can. It then
waits for a buffer, and if a reader falls 256 samples behind meanwhile, it
aborts as an overrun (STATUS[0] and [1] or [2]).


Register ring
=============

The ring is a 48-bit shift register SR between ring_in and ring_out, clocked
by ring_clk. Every rising edge of ring_clk at which ring_frame is high shifts
SR left by one, with ring_in entering at SR[0]. ring_out is SR[47].

.. list-table:: Frame
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Command (sent)
     - Response (returned)
   * - 47
     - 1 write, 0 read
     - 1 done, 0 not done
   * - 46:32
     - address
     - address
   * - 31:0
     - write data
     - read data, 0 after a write or for an unmapped address

The master raises ring_frame, drives bit 47 first and bit 0 last, one bit per
ring_clk cycle for 48 cycles, and lowers ring_frame. At rising edge k of the
frame (k = 1 to 48) it sees response bit 48 - k on ring_out. The command is
taken when ring_frame is sampled low after being high. After a frame of any
length, SR holds the last 48 bits shifted in. In a chain of chips the master
shifts 48 bits per chip.

The command then crosses to core_clk and the response is written into SR
before the next frame starts. Frames must be separated by at least 16
ring_clk cycles with ring_frame low, which covers the slowest command (a tap
read behind a posted tap write, up to about three slots, plus both
crossings). If a response is not back when the next frame starts, SR is
shifted out as received with bit 47 at 0, and the command still completes.
The command of a frame that ends while an earlier one is still outstanding
is not taken, and the master must send it again.


Registers
=========

Registers are 32 bits wide. Unused bits read 0, writes to read-only bits are
ignored, and every register resets to 0 except ID. "Shadow" registers are
copied at the start of a train, so a write during a train applies from the
next one. "Live" fields act at once.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 22 24 8 8 24

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Takes effect
   * - 0x0000
     - ID
     - 0xB9A0_0000 + LANES
     - RO
     - 0xB9A0_0003
     -
   * - 0x0001
     - CONTROL
     - see below
     - RW
     - 0
     - [0] live, [4:1] shadow
   * - 0x0002
     - SOFT_RESET
     - [3:0]
     - RW
     - 0
     - at once
   * - 0x0003
     - STATUS
     - see below
     - RO
     - 0
     - write clears sticky bits
   * - 0x0004
     - TRIGGER_DROPS
     - [15:0] dropped events, [31:16] trains started
     - RO
     - 0
     -
   * - 0x0005
     - LMS_SKIPS
     - [15:0] skipped pilot bunches, one count for each engine that skips
       a bunch
     - RO
     - 0
     -
   * - 0x0006
     - OFFSET
     - [7:0] pre-trigger offset P
     - RW
     - 0
     - live, at pairing
   * - 0x0007
     - SLOT_PHASE
     - [1:0] ADC A, [3:2] ADC B
     - RW
     - 0
     - live, at pairing
   * - 0x0008 to 0x000F
     - MF_WEIGHT0 to 7
     - [15:0] m(i), signed
     - RW
     - 0
     - shadow
   * - 0x0010
     - LMS_STEP
     - [5:0] mu
     - RW
     - 0
     - shadow
   * - 0x0011
     - LMS_THRESHOLD
     - [15:0] unsigned, on abs(a)
     - RW
     - 0
     - shadow
   * - 0x0012
     - POSITION_THRESHOLD
     - [16:0] unsigned
     - RW
     - 0
     - shadow
   * - 0x1000 + 0x400 e + 0x80 s + t
     - TAP
     - [15:0] h(t), signed
     - RW
     - unknown
     - at once, see Tap access

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 0
     - enable. While 0, paired trigger events start nothing and are not
       counted as drops. A running or held train is not affected.
   * - 1
     - pilot. Trains are pilot trains and run LMS.
   * - 4:2
     - tap set 0 to 4, values 5 to 7 act as 4

.. list-table:: SOFT_RESET
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 0
     - ADC A domain
   * - 1
     - ADC B domain
   * - 2
     - core datapath
   * - 3
     - output domain

Writing 1 to a bit starts a reset pulse of exactly 32 core_clk cycles, and the
bit reads 1 while it runs. Writing 0, or writing 1 again during the pulse,
has no effect. The soft resets are gated off in test_mode.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Kind
     - Field
   * - 0
     - sticky
     - a train was aborted
   * - 1
     - sticky
     - overrun on side A
   * - 2
     - sticky
     - overrun on side B
   * - 3
     - live
     - a train is running
   * - 4
     - live
     - a train is held
   * - 5
     - live
     - the c table of some engine is stale
   * - 7:6
     - held
     - T mod 4 of side A, last paired event
   * - 9:8
     - held
     - T mod 4 of side B, last paired event
   * - 10
     - sticky
     - write pointer watchdog, side A
   * - 11
     - sticky
     - write pointer watchdog, side B
   * - 12
     - sticky
     - a tap write to the set of a running train was refused

A write of any value to STATUS clears the sticky bits. An event that sets a
sticky bit in the same cycle as the clearing write leaves it set.
TRIGGER_DROPS[15:0] and LMS_SKIPS[15:0] saturate at 0xFFFF, and
TRIGGER_DROPS[31:16] wraps. A paired trigger that is dropped counts one in
TRIGGER_DROPS[15:0], and each unpaired event that is dropped counts one.
The drop and skip counters take an event one core
cycle after it reaches the register file, which no ring access can resolve.
OFFSET values above 250 act as 250 and read back as written.

Tap access
----------

TAP addresses select engine e (0 to 3), set s (0 to 4) and tap t (0 to 127).
A tap with t at or above T or a set above 4 reads 0 at once and ignores
writes. Taps power up unknown.

A tap write is posted. The ring response returns at once, and the engine
performs a read-modify-write of the 64-bit SRAM word later, within two slots.
Each engine holds one posted write, and any later tap access to the same
engine waits until that write is done. A tap read therefore takes up to about
three slots during busy trains, and the accesses of one engine are performed
in ring order, so a tap read after a tap write returns the written value. A
tap write makes the c of its set stale (STATUS[5]) until it is recomputed. No
ring access waits for trains to end.

A tap write to the set of the train that is running in its engine is refused,
so a train always runs on one consistent set of taps and c. The engine decides
when it would perform the write: the SRAM word and the c table stay as they
were, STATUS[12] is set, and later accesses go on as after a performed write.
The ring response is the same as for any write. A write that the engine
performs within a few cycles of a train start can fall on either side of it,
and STATUS[12] tells which. Writes that are ignored for their address do not
set the bit. A refused write still marks its set stale when it is posted, so
STATUS[5] shows until that set has been recomputed.


Arithmetic
==========

Every engine computes the same way on its own channel. Products are exact,
``>>>`` is an arithmetic shift (floor), and sat16 clamps to -32768 to 32767.

Amplitude
---------

Symbols, with k the sample number within the train:

* x(k), the 12-bit sample of the engine's channel.
* h(t), t = 0 to T-1, the taps of the selected set, read when the lanes use
  them.
* m(i), i = 0 to 7, the shadowed matched-filter weights.
* a_line(j), the amplitude that bunch j adds to the line.

::

    q(j, t)  = (a_line(j) * h(t) + 2^12) >>> 13                      19-bit signed
    P_n(k)   = sum of q(j, k - 4j) over bunches j <= n
               with 0 <= k - 4j < T, modulo 2^24
    r_n(k)   = (16 * x(k) - P_n(k)) modulo 2^24, as 24-bit signed
    s(n)     = sum over i = 0..7 of m(i) * r_(n-2)(4n + i)           43 bits
    c        = sum over i = 0..7 of m(i) * h(4 + i)                  35 bits
    u(n)     = s(n) - ((c * a_line(n-1) + 2^12) >>> 13)
    a(n)     = sat16((u(n) + 2^13) >>> 14)

Window n takes its residuals with the line as it stands after bunch n-2, and
the share of bunch n-1 in the window (its taps 4 to 11) enters only through
the correction term. a_line(n) equals a(n), except in a pilot train where
abs(a(n)) is below LMS_THRESHOLD. That bunch adds nothing to the line and the
next correction uses 0. A bunch whose a_line is 0 adds nothing to the line,
also at an amplitude of 0, and can take a pending write-back. The amplitude reported to the position unit is always
a(n).

q needs 19 bits only for a_line = h = -32768, where it is 2^17, and it must
not wrap there. At a train start that is not contiguous the line is 0 and
a_line(-1) is 0. At a contiguous start the old train's bunches count as
bunches -256 to -1 of the new one, both in the line and in a_line(-1). The
prediction of bunch -1 uses the new train's taps, so a tap write performed
between the two trains applies to it. A contiguous start whose
tap set differs from the old train's clears the line and a_line(-1) in the
engines as a start after a gap does, because window 0 would otherwise
correct bunch -1 with the c of a set that did not predict it. The readers
still continue without delivering the last window again.

LMS
---

In a pilot train, bunch n with abs(a(n)) at or above LMS_THRESHOLD starts an
update of the selected set if no update is pending and
n + 3 x LANES <= 255, that is n <= 246 at LANES = 3, so that a slot for the
write-back is left inside the train. Otherwise it is skipped and LMS_SKIPS
counts it, and it still adds to the line.

::

    e(k)      = (16 * x(k) - P_final(k)) modulo 2^24, as 24-bit signed
    R         = 2^(mu - 1) for mu > 0, 0 for mu = 0
    new h(t)  = sat16(h(t) + ((e(4n + t) * a(n) + R) >>> mu))     t = 0 .. T-1

P_final holds every bunch of the train, and e(4n+t) is final once bunch
n + floor(t/4) has been added. h(t) is the value that bunch n's lanes read.
The new set, with its new c, is written back in the slot of the first
bunch j >= n + 3 x LANES that adds nothing to the line. Bunches up to j use
the old taps and old c, and bunch j+1 is the first whose lane pass and
correction use the new ones. The update is pending until that write-back, so
the earliest later bunch that can start one is j+1, which makes the minimum
spacing of two updating pilot bunches 3 x LANES + 1 (10 at LANES = 3) with a
bunch that adds nothing between them. An update that is not written back by
the end of the train, because no later bunch adds nothing, is dropped and
counted in LMS_SKIPS. An update pending at an abort is dropped without
counting.

The c table holds c for all five sets, from the live weights. All five are
recomputed after reset and after any MF_WEIGHT write, and one set after a
tap write to it or an LMS write-back of it. STATUS[5] is set until every set
is current. The running train takes the new c of an LMS write-back at once,
computed from its shadowed weights, and the table's own copy serves later
trains.

A train takes the c of its set from the table when it starts, if that entry
is current. Otherwise the engine computes the train's own c from the
shadowed weights and the set's taps before the first bunch that needs it.
The train starts at once either way, and no sample is lost. At a start after
a gap the computation fits in the SRAM cycles that the lanes leave free
before bunch 0, and at a contiguous start the first window waits for it,
about 12 core cycles.

Position and intensity
----------------------

For bunch n, E0 to E3 are the four engines' a(n).

::

    SX = E0 + E1,  DX = E0 - E1                                   17-bit signed
    X  = 0x8000                                  if SX <= POSITION_THRESHOLD
    X  = clamp(trunc(DX * 2^15 / SX), -32767, 32767)  otherwise, trunc toward 0
    Y  = the same from E2, E3
    I  = clamp((E0 + E1 + E2 + E3) >>> 2, -32767, 32767)

The comparison with POSITION_THRESHOLD is signed with the threshold taken as
non-negative, so a negative sum always gives 0x8000. Each train uses the
threshold shadowed at its own start, also for bunches that are still in the
position unit when the next train starts. The result SRAM holds {I, Y, X} in
bits 47:32, 31:16 and 15:0.

The position unit takes bunch n once all four engines have delivered a(n).
Its result word follows about 39 core cycles later, and the unit takes one
bunch every 8.2 to 8.7 cycles.

.. list-table:: Examples (POSITION_THRESHOLD = 0)
   :header-rows: 1
   :widths: 20 20 60

   * - E0, E1
     - X
     - Why
   * - 3000, 1000
     - 0x4000
     - 2000 x 32768 / 4000 = 16384
   * - 1, 2
     - 0xD556
     - -1 x 32768 / 3 = -10922.7, truncated toward zero to -10922
   * - -1, 4
     - 0x8001
     - -5 x 32768 / 3 = -54613, clamped to -32767
   * - 40, -38
     - 0x7FFF
     - 78 x 32768 / 2 exceeds 32767
   * - 100, -100
     - 0x8000
     - sum 0
   * - 32767, -32768
     - 0x8000
     - sum -1


Trains
======

Sample 0 of a train is its start index S, and bunch n (0 to 255) has slot
samples 4n to 4n+3 and window 4n to 4n+7. A train uses samples S to
S + 1027. All index arithmetic is modulo 2^15.

Pairing
-------

train_control keeps at most one pending event per side and a 2-bit alignment
d. After a reset of either ADC domain or of the core, d is unset.

* While d is unset, the first events of the two sides pair whatever their
  counts, and d becomes (cA - cB) mod 4. A side's count restarts after its
  own reset, so a fixed d would pair wrongly in three cases of four.
* When both sides have an event and (cA - cB) mod 4 = d, the two are paired.
* When both sides have events whose counts do not match, or one side has had
  an event alone for 64 core cycles, every pending event is dropped and
  counted, and d becomes (last cA seen - last cB seen) mod 4. A lone event
  leaves an unset d unset, because the other side's last count may date
  from before a core reset.
* A new event on a side that already has one pending replaces it, and the old
  one is dropped and counted.

For example, a glitch seen by ADC A alone gives an event with cA = 2 while
cB stays at 1. It is dropped after 64 cycles and d becomes 1. The next real
trigger gives cA = 3 and cB = 2, which pair again.

Start index
-----------

Each side computes its own start from its mark T, the offset P and its
slot-phase value. OFFSET and SLOT_PHASE are read when the event is paired.

::

    S = T - P
    S = S - ((S - phase) mod 4)

S therefore lies 0 to 3 samples before T - P, and (S - phase) mod 4 = 0 in
absolute index. The marked sample sits at position (T - phase) mod 4 of its
slot whatever the offset. With T mod 4 read from STATUS, a phase of
(T - 2) mod 4 puts it mid-slot.

Decision
--------

The decision is taken once, at pairing, for both planes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - State at pairing
     - Outcome
   * - on either side, fewer than 256 samples have been written since that
       side's ADC reset and S lies before the first of them (write index
       below 256 and (write index - S) mod 2^15 above the write index)
     - drop and count, because those FIFO words hold samples from before
       the reset or were never written
   * - no train running or held
     - start now
   * - a train running, none held
     - hold if 1024 <= (S_new - S_run) mod 2^15 < 16384 on both sides and
       the train does not abort in that cycle, otherwise drop and count
   * - a train running and one held
     - drop and count (third trigger)

Once a side has written 256 samples since its ADC reset, every start that
the offset allows lies in written samples, so the first row no longer
applies to that side, also in the first 256 samples after a wrap of the write
index. For example, with P = 250 and a slot phase of 3, a trigger marked at index
184, just after a wrap, gives S = 32,699 and starts a train. Each side keeps this state until
its next ADC reset (rst_n or its bit of SOFT_RESET). A core reset
(SOFT_RESET[2]) keeps it, as it keeps STATUS.

In releases 1.0 and 1.1 the first row also held in the first 256 samples
after every wrap, so such a trigger was dropped and counted, about 0.8% of
triggers at P = 250 (Design Review, row R33). Release 1.2 fixes this.

A held train starts when the running train ends, that is when both readers
have delivered sample S_run + 1027, if on both sides (write index - S_new)
mod 2^15 <= 254. Otherwise it is dropped and counted. The write index here is
the number of samples written.

For example, with P = 100 a second trigger 500 samples after the first gives
S_new - S_run = 500 and is dropped. A trigger exactly 1024 samples after the
first is held and starts the moment the first train ends.

Contiguous trains
-----------------

If S_new = S_run + 1024 on both sides, the old train ended without an
abort, the new train is paired before the write index of either side
reaches S_new + 512, and neither ADC domain nor the core has been reset
since it ended, the new train continues the old one. The engines keep
their prediction line and a_line of the last bunch, and the readers do not
deliver samples S_new to S_new + 3 again, because they were the old train's
last window. Any other start clears the line and the amplitudes.

The window keeps a trigger one whole lap of the index later (2^15 + 1024
samples, about 676 us) from passing as contiguous, since its S_new matches
too. A trigger exactly 1024 samples after the last is paired within about
256 samples of S_new even at P = 250, and a held train starts as soon as the
old one ends, so both stay well inside the window.

Start latency
-------------

The first read of each plane comes before that plane's sample S + 256 is
written. At P = 250 with the largest rounding, S + 256 = T + 3, and the first
read must come before sample T + 3 is written, 60 ns after the marked sample,
counting the wait for the other side's event. The derivation is in the Design
Specification, section FIFO depth and start latency.

Reading and abort
-----------------

The reader reads word S + k only when (write index - (S + k)) mod 2^15 is
between 1 and 256, and checks its lap field. A wrong lap, or a word that falls
more than 256 behind before it is read, flags an overrun.
train_control aborts the running train in both planes when:

* either ADC domain is in reset,
* an overrun is flagged,
* a side's write pointer does not move for 64 core cycles during the train
  (watchdog).

On abort the engines and readers stop at once, STATUS records the cause, and
a held train is dropped and counted. A trigger that pairs in the cycle in
which the abort is decided is dropped and counted in the same way, and one
that pairs a cycle later starts a new train. An abort by an ADC reset meets
no pairing, because events pair only while both ADCs are out of reset. An
event pending on the side in reset is discarded without a count, and one
pending on the other side is dropped and counted once it has been alone for
64 cycles. The bunches that the position unit has
already taken finish with their real values. Marker triplets then fill the
rest of the train's buffer, and the buffer is sent as usual. If the previous
train's last bunches were still in the engines when the aborted train
started, that train's buffer is completed with markers too.
After an ADC reset the reader starts again from the synchronized write
pointer.


Conflicts and ordering
======================

The table lists every place where two requests can meet on one register,
address or resource, and what happens.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - lanes, LMS write-back, c recomputation and ring tap access on an
       engine's tap SRAMs
     - The lanes own cycles 0 to 11 of a slot whose bunch adds to the line
       or starts an LMS update. The LMS write-back takes the twelve cycles of
       a slot whose bunch adds nothing. The c job and tap jobs use free
       cycles, or cycle 12 of a 13-cycle slot when there is none, and tap
       jobs go first. A tap job can lengthen any slot, while a c job
       lengthens a slot only after three slots of 12 cycles, so the slots
       average at most 12.25 cycles and the engine still gains on the ADC.
       A tap change during a c recomputation of its set makes that set be
       done again, and the table always ends equal to the SRAM contents.
   * - ring tap write to the set that the running train uses
     - Refused, and STATUS[12] is set (see Tap access). The taps and c of
       the running train stay as they were.
   * - ring tap write to a set with a pending LMS update
     - Can not meet, because an update is pending only in the set of the
       running train, where ring writes are refused.
   * - ring tap read during a train
     - Returns the SRAM word at the time of the read, old or new around an
       LMS write-back. The order is free.
   * - two tap writes, or a write and a read, to one engine
     - Performed in ring order. The second waits until the posted write is
       performed.
   * - write to a shadow register during a train
     - Applies to the next train. A write in the same cycle as a train start
       applies to the train after.
   * - write to MF_WEIGHT or to a tap during a train
     - The c table is recomputed during the train, in free SRAM cycles and
       at most one 13-cycle slot in four, and the running train keeps its
       c. A trigger paired while the table is stale starts at once, and its
       train computes its own c (see Arithmetic, LMS).
   * - write to OFFSET or SLOT_PHASE during a train
     - Applies to events paired after the write.
   * - CONTROL[0] cleared during a train
     - The running and held trains go on. Events paired after the write are
       discarded.
   * - trigger during a train
     - Held or dropped as in Trains, section Decision.
   * - third trigger
     - Dropped and counted.
   * - trigger paired in the cycle in which the running train aborts
     - Dropped and counted, like the held train that the abort drops. A
       trigger paired one cycle later starts a train. An abort by an ADC
       reset meets no pairing (see Reading and abort).
   * - ADC reset (SOFT_RESET[0] or [1]) at the end of a running train while
       another train is held
     - The order is free. The reset reaches train_control through a
       synchronizer, so the running train either ends or aborts. The held
       train is then dropped by its start check on the restarted write
       index, dropped with the abort, or starts and aborts at once.
   * - trigger event and a core reset (SOFT_RESET[2])
     - An event that arrives while the core is in reset is discarded without
       a count, except in the last two cycles of the reset, whose events leave
       train_control's synchronizer after the release and are taken. Every
       event in the cycles after the release is taken as usual, the first
       core edge included.
   * - ring read of a counter or status bit that changes in the same cycle
     - The read returns the value before the change.
   * - ring write to STATUS and a sticky event in the same cycle
     - The bit stays set.
   * - ring write and ring read of the same register
     - Can not meet, because the ring carries one command per frame.
   * - ADC write and reader on one FIFO word
     - The reader takes a word only between 1 and 256 samples behind the
       write index. A word overwritten before it is read fails the lap check
       and aborts the train.
   * - position unit and output unit on the result SRAMs
     - Each bank is written by one train and read only once that train is
       complete. It is written again only after it has been sent. The write
       side never takes a bank that is being sent, also after a core reset,
       when it takes the bank that is not being sent.


Resets
======

Every reset but the output soft reset asserts asynchronously and is
released by a two-flop synchronizer in its own domain. The output soft
reset acts on out_clk_int edges. No port accepts a transfer while the logic
behind it is in reset. The capture writes nothing into its FIFO and makes no
trigger event, out_valid is 0 and out_data is 0, and the ring shifts nothing
with ring_out at 0. The first clock edge after a release is an ordinary edge,
so a frame, trigger or sample that comes at that edge is taken. A trig that
rose while its side was in reset, and is still high at the release, makes
no event on that side.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Reset
     - What it does alone
     - Length
   * - rst_n
     - Resets every domain. out_clk stays low while rst_n is low. After
       release each domain leaves reset two to three of its own clock edges
       later, and a domain whose clock is stopped stays in reset. The c
       tables are recomputed after the release, and a train that starts
       before they are current computes its own c.
     - At least 100 ns. Assertion is asynchronous, so the logic needs only
       the pulse to reach every reset synchronizer. 100 ns, one ring_clk
       period, leaves margin for the pad and the reset tree.
   * - SOFT_RESET[0], [1] (ADC A, B)
     - Clears that side's write index, event count and mark. The FIFO keeps
       its contents, and STATUS[9:6] keeps the marks of the last paired
       event. Until the side has written 256 samples again, a trigger whose
       start lies before the first of them is dropped (see Trains, section
       Decision). A running train aborts, d becomes unset, and the reader
       starts again from the synchronized write pointer. The reset makes no
       trigger event and no read of an old word.
     - 32 core cycles (204.8 ns). train_control must see the reset through
       its synchronizer (three cycles) and abort (one more), so the pulse
       needs at least four cycles. The side leaves reset two ADC edges
       after the pulse.
   * - SOFT_RESET[2] (core datapath)
     - Clears the readers, train_control (pending events, d unset), the
       engines, the position unit and the result buffer's write side and
       full flags. A running or held train is lost without output or abort
       status. The buffer being filled and a full one not yet sent are lost,
       while one being sent keeps its full flag and completes, and the next
       train writes the other bank. A posted tap write not yet performed
       is lost. Registers, counters and STATUS keep their values, the marks
       in STATUS[9:6] included. train_control keeps following both ADCs'
       event toggles and reset states through the reset, so an event at the
       first core edge after the release is taken (see Conflicts and
       ordering), and it keeps the record of which sides have written 256
       samples since their ADC reset. A tap read waits and completes after the reset, and the
       c tables are recomputed.
     - 32 core cycles. The logic needs less than one cycle, since assertion
       is asynchronous and the release takes two to three cycles. The event
       synchronizers must not produce an event on release.
   * - SOFT_RESET[3] (output)
     - Clears output_port and its send state at the second out_clk_int edge
       after the bit is set, so out_valid and out_data change only on
       out_clk_int edges. The out_clk divider and its forwarding flop are
       reset by rst_n only, so out_clk keeps running, with out_valid at 0. A
       buffer whose last word the receiver has not captured is sent again
       from its first word after the reset, and the trains behind it wait as
       usual. A buffer whose last word was launched before the reset took
       effect is complete and is not sent again.
     - 32 core cycles. The port sends again from the second out_clk_int edge
       after the pulse (at most 25.6 ns).

Soft resets written together act as each does alone. With SOFT_RESET[2]
and [3] together, the buffer being sent keeps its full flag and is sent
again from X(0) once the output domain has left its reset.

A tap read or any register access during a soft reset completes within the
frame gap. The longest case is a tap read that waits for a core reset, about
45 core cycles for the pulse, the release and the read, well under the
1.6 us of the gap.
