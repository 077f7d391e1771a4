==============================
Fatsia-BPM integration notes
==============================

Fatsia-BPM is a complete chip: one flat level of logic and twelve SRAMs
inside its own pad ring, on a 2912 x 2912 um die in IHP SG13G2 (3006 um in
releases 1.0 to 1.2). The core
runs at 1.2 V and the pads at 3.3 V. It takes two dual-channel ADCs on the
west and south sides, sends X, Y and intensity of every bunch on a 16-bit
bus on the east side, and is set up through a serial register ring on the
north side, where the core clock, reset and trigger also enter. Release
1.2 is signed off (SIGNOFF PASS, run record Release 1.2). It differs from
release 1.0 only in train control, by two functional ECOs on the same
layout (releases 1.1 and 1.2), so everything these notes say about pads,
clocks, timing and views holds for all three, apart from the scan chain
that release 1.2 lengthens by two flops.

These notes are for placing the chip in a package, on a board and on a
tester. Registers, data formats and the exact arithmetic are in the
Interface Specification, and the reasons behind sizes and margins in the
Design Specification. Figures come from the run record Release 1.0, the
release run on the routed layout of commit 607df96, except power, IR drop
and the scan chains, which come from the release run of 1.2 (run record
Release 1.2). Its timing, skew and hold figures are within 6 ps of 1.0's,
and its hand-off views are built by ``make RELEASE=1.2 views`` from its
release commit 47518f3, with the abstract and models committed in
``views/1.2`` of that commit.

Release 2.0, which main holds and which is not yet signed off, keeps the
function, the pads, their order and the SRAM arrangement of 1.2 on a
smaller die. Where it changes what these notes say, they give 2.0: the
pad coordinates (the pad tables are written from its routed layout), the
clock gates and the spare cells (section Clock gates and spare cells). Its
other figures follow when it is signed off.


Pads
====

The die carries 79 pads: 53 signal pads and 26 supply pads, spread evenly
along each side between the 180 um corner cells. Every pad is a kit IO
cell (80 x 180 um) with a 70 x 70 um bond pad outside it, towards the die
edge. The bond pads have their pin shapes on TopMetal2 and their centres
95 um from the die edge, 60 um from it to their outer edge, which holds the
kit's seal ring and the spacing that the kit recommends between it and a
bonded pad opening (Design Specification, section New outline). The
smallest pitch is 87 um, on the east side with its 26 pads.

Coordinates are bond-pad centres in um from the lower-left corner of the
die, seen from above (the layout as drawn, not mirrored). Pads are
numbered along each side in the direction given in the table title. The
tables below are generated from the routed layout by ``make pad-table``,
which takes the pad order from the floorplan settings and fails when the
DEF lacks a pad of those lists, has one that is not listed, or places one
out of order or away from its bond pad. ``make pad-table-bad`` shows it
failing on a copy of the DEF without the trig pad.

.. include:: pads.rst


Supplies
========

.. list-table:: Supplies
   :header-rows: 1
   :widths: 14 22 20 44

   * - Net
     - Voltage, typical (slow to fast)
     - Pads
     - Feeds
   * - VDD, VSS
     - 1.20 V (1.08 to 1.32 V)
     - 8 each, two per side
     - core logic, SRAMs and the core side of every IO cell, through a
       core ring and a TopMetal1 and TopMetal2 mesh
   * - IOVDD, IOVSS
     - 3.3 V (3.0 to 3.6 V)
     - 5 each, one per side and a second pair on the east side
     - the IO cells' drivers and receivers

The voltages are those of the kit corners at which the chip was timed
(slow 1.08 V at 125 C, typical 1.20 V at 25 C, fast 1.32 V at -40 C).

Every VDD and VSS pad ties to the one core ring, so the core current
shares over all eight pairs. We take the current behind each pair as the
core power divided by the supply voltage and the number of pairs, which
assumes an even share. The IR analysis fed the grid from the eight
bond-pad pin shapes of each rail as ideal supplies, and its worst points
lie at clock buffers within 150 um of the die centre, as far from every
pad as the core allows. The power behind these figures is that of the six
back-to-back trains of the workload run, the chip's full operating load
(see Power).

.. table:: Core supply current and static IR drop (typical corner, back-to-back trains, release 1.2)

   ========================================================  ========  ========
   Item                                                      VDD       VSS
   ========================================================  ========  ========
   power in the core, 258.2 mW less the pads' 22.3 mW        235.9 mW
   current, 235.9 mW / 1.20 V                                196.6 mA  196.6 mA
   per pad pair, 196.6 mA / 8                                24.6 mA   24.6 mA
   per pad pair if all 258.2 mW came from VDD, 215.2 mA / 8  26.9 mA   26.9 mA
   worst static IR drop (limit 3%)                           1.633%    1.437%
                                                             19.6 mV   17.2 mV
   ========================================================  ========  ========

Averaged over the whole workload run, which loads taps for most of its
1.24 ms, the chip draws 67.0 mW and the drop is 0.537% on VDD and 0.489%
on VSS, in releases 1.0 and 1.1 (the whole run was not measured on 1.2,
whose power over the trains equals that of 1.1 to 0.1 mW).

The IO supplies were not analysed, since they feed no logic cell. The pad
cells drew 22.3 mW over the back-to-back trains, about 6.8 mA if all of it
came from IOVDD at 3.3 V. The east bus sets the worst case: out_clk into 8 pF
at 78.125 MHz draws 8 pF x 3.3 V x 78.125 MHz = 2.1 mA, and each of the
other 17 outputs, toggling on every word, 1.0 mA. That is 19.6 mA on the
two east IO pairs, about 9.8 mA each. This is an estimate from the loads,
and the peak current of 18 outputs switching together was not analysed.


Clocks
======

.. table:: Clocks

   ================  ===  ====================  =============  ===================================
   Clock             Pad  Frequency             Source         Relation
   ================  ===  ====================  =============  ===================================
   core_clk          N8   156.25 MHz (6.4 ns)   board          master of out_clk_int and out_clk
                                                oscillator
   adca_clk          W10  50 MHz (20 ns)        ADC A          asynchronous to every other clock
   adcb_clk          S10  50 MHz (20 ns)        ADC B          asynchronous to every other clock,
                                                               ADC A's included
   ring_clk          N10  10 MHz (100 ns)       ring master    asynchronous to every other clock
   out_clk (output)  E14  78.125 MHz (12.8 ns)  core_clk / 2,  rises on a falling edge of
                                                forwarded      core_clk, half a core period
                                                               before the bus changes, 50% duty
                                                               cycle
   ================  ===  ====================  =============  ===================================

Every crossing between asynchronous clocks ends in a synchronizer, so the
clocks can have any phase and a small frequency offset. The chip is
signed off at the frequencies above, and none of them may run faster. The
engines take at most 12.25 core cycles on average for the four ADC samples
of a bunch slot, so core_clk must also stay above 12.25 / 4 = 3.0625 times
the faster ADC clock (153.1 MHz with the ADCs at 50 MHz), or the readers
fall behind the ADCs (Design Specification, section FIFO depth and start
latency).

out_clk runs whenever rst_n is high, also while out_valid is low, and
stays low while rst_n is low. In test mode it carries a scan bit instead
(see Test mode and scan).

Jitter
------

The constraints give every clock a setup uncertainty of 3% of its period
and a hold uncertainty of 50 ps. They do not split the 3% into jitter and
margin, so the split below is ours, read from the rest of the
constraints. After the clock tree the timer propagates the real clocks,
so skew is in the arrival times and not in the uncertainty. On-chip
variation is in the 5% early and late derates on cells and wires, and the
spread of wire RC is in the sign-off's slow and fast extraction (the kit's
nominal capacitance times 1.12 and 0.88). None of the 3% is therefore
spent on the chip itself, and the whole of it is left for the jitter of
each clock at its pin. The stage budget of the Design Specification
(section Stage budget) keeps it apart from the clock's on-chip variation
in the same way. The 50 ps of hold uncertainty is the chip's own margin,
since a hold check compares two events of the same edge and does not see
period jitter.

.. table:: Jitter the board may add

   ==================  ======  ===================  =============================================
   Clock               Period  Period jitter, peak  Measured setup slack (slow)
   ==================  ======  ===================  =============================================
   core_clk            6.4 ns  192 ps               +0.343 ns, the worst path of the chip (engine
                                                    0's LMS multiplier)
   adca_clk, adcb_clk  20 ns   600 ps               +2.686 ns at the ADC data pins
   ring_clk            100 ns  3.0 ns               +48.48 ns at the ring pins
   core_clk in shift   40 ns   1.2 ns               +1.234 ns, the worst path in shift (a chain
                                                    input)
   ==================  ======  ===================  =============================================

out_clk_int and out_clk carry core_clk's jitter over two core periods,
within their own 3% (384 ps). Duty-cycle error counts against the same
budgets wherever a falling edge is used: at the ADC inputs, which are
captured on both edges, and at core_clk, whose low phase sets the time
from the out_clk edge to the bus change (see Output bus). The slack in the
last column is what was recorded for the release, not a promise, and only
the 3% is budgeted.


Reset and trigger
=================

rst_n is asynchronous and active low, and every reset is released through
a synchronizer in its own domain. The board must hold it low for at least
100 ns. What each reset does, the soft resets and the port behaviour in
reset are in the Interface Specification, section Resets.

.. list-table:: Start-up sequence
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Hold rst_n low and tie test_mode and scan_en low while VDD and IOVDD
       come up.
   * - 2
     - Start core_clk, both ADC clocks and ring_clk. A domain whose clock
       is stopped stays in reset.
   * - 3
     - Release rst_n after at least 100 ns low. Each domain leaves reset two
       to three of its own clock edges later, the ring domain last, within
       300 ns.
   * - 4
     - Start the first ring frame 300 ns or more after the release. The
       c tables are recomputed on their own after the release.
   * - 5
     - Write the taps (they power up unknown), the matched-filter weights
       and the other settings through the ring (Interface Specification,
       sections Registers and Tap access).
   * - 6
     - Set CONTROL[0]. Until then paired triggers start nothing.

The reset check (``make reset-check``) starts the RTL from unknown
registers with every clock running, gives rst_n one pulse of 100 ns, and
finds no unknown output in the 5 us that follow.

trig is asynchronous and must be high and low for at least 60 ns each,
three ADC periods. It is synchronized into each ADC domain, and the marked
sample is the one completed three rising ADC edges after the first edge
that sees trig high (Interface Specification, section Trigger and mark).
The path from the trig pad to both synchronizers is bounded to 6.4 ns and
takes at most 2.32 ns (slow corner, +4.081 ns slack). A trig edge
close to a rising ADC clock edge can be seen at that edge or the next, so
the mark is exact to one sample, and the two ADCs can mark samples up to
one sample apart. The train starts OFFSET samples before the mark (at most
250, 5.0 us), and a trigger during a train is held or dropped as the
Interface Specification, section Trains, describes. Triggers 1024 samples
(20.48 us) apart or more each start a train, back to back at that spacing,
while closer ones are dropped and counted.


ADC inputs
==========

Each ADC drives six pins per channel and its clock. On pin k of a channel
it drives sample bit k after a rising edge and bit k+6 after a falling
edge (Interface Specification, section ADC samples). The bits must change
1.0 to 4.5 ns after either edge of the ADC clock, at the chip's pins, and
each half is captured on the next edge. The data is thus valid from 4.5 ns
after one edge to 1.0 ns after the next, 5.5 ns before and 1.0 ns after
the capturing edge.

.. table:: What the chip needs at its ADC pins

   ===================================================  ===========  ===========  ===========
   Around each capturing edge, ns                       slow         typical      fast
   ===================================================  ===========  ===========  ===========
   setup, 3% uncertainty included (5.5 less the slack)  2.81         2.10         1.70
   hold, 50 ps included (1.0 less the slack)            0.50         0.34         0.32
   margin to the ADC's window, setup / hold             2.69 / 0.50  3.40 / 0.66  3.80 / 0.68
   ===================================================  ===========  ===========  ===========

On the board the data lines may therefore be up to about 2.6 ns slower
than the ADC clock line, but the clock line must not be more than 0.50 ns
slower than the data lines. A half period shorter than 10 ns, from
duty-cycle error or jitter, costs setup margin one for one. The timing
models understate the hold at these pins slightly (see Hand-off views). In
test mode these pins are the scan inputs (see Test mode and scan).


Output bus
==========

The chip sends 768 words per train, X, Y and intensity for each of the 256
bunches, one word per out_clk period with out_valid high (Interface
Specification, section Output bus). The receiving FPGA takes each word on
the rising edge of out_clk that follows the change. out_clk, out_data and
out_valid leave through 16 mA pads, and the chip is timed with 8 pF on
each.

The forwarding flop raises out_clk on a falling edge of core_clk, and the
bus changes on the next rising edge, so the change comes one core_clk low
phase (3.2 ns) after the out_clk edge plus the difference of the two
paths (Design Specification, section Output timing window). The
constraints hold the change to 1.0 to 7.0 ns after the rising edge of
out_clk at its pad: output delay 5.8 ns max and -1.0 ns min against
out_clk, for an FPGA that needs 3.0 ns setup and 1.0 ns hold in the
12.8 ns period.

.. table:: Bus change after the rising edge of out_clk, at the pads

   ==========================================  ====  =======  ====
   ns                                          slow  typical  fast
   ==========================================  ====  =======  ====
   earliest change (1.05 plus the hold slack)  1.87  2.05     2.22
   latest change (6.616 less the setup slack)  4.19  3.65     3.38
   FPGA setup margin, 12.8 - 3.0 - latest      5.61  6.15     6.42
   FPGA hold margin, earliest - 1.0            0.87  1.05     1.22
   ==========================================  ====  =======  ====

With equal trace delays the FPGA sees 5.6 ns of setup margin and 0.87 ns
of hold margin at the slow corner. The board should match the traces of
out_clk and the 17 bus lines. The constraints allow the bus to reach the
FPGA up to 2.8 ns after out_clk (5.8 ns less the FPGA's 3.0 ns setup) and
never before it. The recorded timing leaves 0.87 ns beyond that, so out_clk
may arrive up to 0.87 ns after the bus lines at the slow corner. A short
low phase of core_clk moves the change earlier by the same amount and
comes out of the hold margin, so a duty cycle of 45 to 55% on core_clk
costs up to 0.32 ns of it.


Register ring
=============

The ring runs on ring_clk at 10 MHz. ring_in and ring_frame are sampled on
the rising edge of ring_clk, and the constraints take them as changing
45 ns after the previous rising edge. ring_out changes after a rising edge
and must be valid 40 ns before the next one, with 8 pF assumed on it.
Frame format, frame gap and chaining are in the Interface Specification,
section Register ring.

.. table:: Ring timing at the pins

   ====================================================================  =====  =======  =====
   ns                                                                    slow   typical  fast
   ====================================================================  =====  =======  =====
   ring_in, ring_frame valid before the rising edge (55 less the slack)  6.21   5.04     4.38
   ring_in, ring_frame held after the rising edge (45 less the slack)    0.09   0.15     0.15
   ring_out, earliest change after the rising edge                       7.08   4.06     2.62
   ring_out, latest change after the rising edge                         8.52   5.12     3.38
   ====================================================================  =====  =======  =====

The master may therefore change ring_in and ring_frame at any time from
0.15 ns after the rising edge to 93.7 ns after it, and sample ring_out
anywhere from 8.6 ns after a rising edge to 2.6 ns after the next, for
example on the next rising edge.

Note that both inputs must be held a little after the rising edge, from
0.09 ns at the slow corner to 0.15 ns at the fast one. ring_frame reaches
its first flop through the pad and two inverters, 0.39 ns at the fast
corner, while ring_clk takes 0.61 ns through its pad, the test mux and its
tree, and ring_in is only a little slower than ring_frame. A master that
changes them on the falling edge, or 45 ns after the rising edge as the
constraints assume, is far from this limit. In a chain of chips, ring_out
of one chip drives ring_in of the next with more than 80 ns to spare, and
ring_clk may reach the later chip up to 2.4 ns after the earlier one (both
at the fast corner) before its hold is at risk.


Test mode and scan
==================

In function, test_mode and scan_en must be tied low. For scan shift the
tester holds test_mode and scan_en high and rst_n high, and drives core_clk
at 25 MHz (40 ns). Every clock tree then takes core_clk from its pad
through a test mux, the reset synchronizers are bypassed to rst_n, and the
soft resets are gated off. The pins adca_clk, adcb_clk and ring_clk are
not used and should be held low, as should the inputs that are not chain
inputs (adcb_data[11:4], trig, ring_in and ring_frame).

.. list-table:: Tester timing in shift, against the rising edge of core_clk
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Timing
   * - chain inputs adca_data[11:0], adcb_data[3:0]
     - driven 2 to 16 ns after the rising edge, 1.234 ns setup slack at
       the slow corner
   * - chain outputs out_data[15:0]
     - change 2.27 to 10.04 ns after the rising edge (fast and slow
       corners), so a strobe 16 ns before the next rising edge has over
       13 ns to spare
   * - out_clk
     - carries the divider's scan bit half a period later, strobed 16 ns
       before the next falling edge if at all

The 16 chains hold 20,018 scan flops, 1,251 each but chain 4, which
holds the two registers that release 1.2 added, with 27 lockup latches
between clock trees. A chain shifts one cycle per flop, plus one for each
run of falling-edge flops between two lockup latches, so chains 12 and 14
take 1,252 cycles and chain 4 1,253. A full load takes 1,253 cycles,
50.1 us at 25 MHz. The ports come from the chain report of the placement
stage, brought up to date by the ECO stage, and the shift lengths from the
scan flush, which shifts all chains of the routed netlist at once and finds
each scan output repeating its input after that many cycles (1,661 to
1,663 bits checked per chain, no mismatch).

.. table:: Scan chains

   =====  =============  ============  =====  ==============  ============
   Chain  Scan in        Scan out      Flops  Lockup latches  Shift cycles
   =====  =============  ============  =====  ==============  ============
   0      adca_data[0]   out_data[0]   1,251  1               1,251
   1      adca_data[1]   out_data[1]   1,251  1               1,251
   2      adca_data[2]   out_data[2]   1,251  3               1,251
   3      adca_data[3]   out_data[3]   1,251  1               1,251
   4      adca_data[4]   out_data[4]   1,253  1               1,253
   5      adca_data[5]   out_data[5]   1,251  2               1,251
   6      adca_data[6]   out_data[6]   1,251  2               1,251
   7      adca_data[7]   out_data[7]   1,251  1               1,251
   8      adca_data[8]   out_data[8]   1,251  1               1,251
   9      adca_data[9]   out_data[9]   1,251  1               1,251
   10     adca_data[10]  out_data[10]  1,251  1               1,251
   11     adca_data[11]  out_data[11]  1,251  1               1,251
   12     adcb_data[0]   out_data[12]  1,251  3               1,252
   13     adcb_data[1]   out_data[13]  1,251  1               1,251
   14     adcb_data[2]   out_data[14]  1,251  5               1,252
   15     adcb_data[3]   out_data[15]  1,251  2               1,251
   =====  =============  ============  =====  ==============  ============

Only the shift is timed. A capture cycle (test_mode high,
scan_en low) has no constraints of its own, and no test patterns have
been generated (see Open items).


Clock gates and spare cells
===========================

Release 2.0 clocks most holding registers through clock gates (kit cell
sg13g2_slgcp_1, 838 in all): 833 bank gates of 6 to 20 flops each, one
activity gate per engine and the out_clk gate (Design Specification,
section Release 2.0). For a tester this changes little. In shift
(scan_en high) every gate is open, so the chains shift as before. In
capture (test_mode high, scan_en low) a bank gate follows its own enable,
so a bank whose enable is low holds its value, while the engines' activity
gates and the out_clk gate run as in release 1.2. ``make capture-hold``
shows this on the routed netlist, and ``make gate-test-enable`` lists each
gate's test-enable source. Capture patterns are still not generated (see
Open items).

The spare cells are for metal-only changes after tape-out. They are tied
off and clocked from core_clk, carry no function and sit outside the scan
chains.

.. include:: spares.rst


Power
=====

.. table:: Power at the typical corner, workload run (trains from release 1.2, whole run from 1.1)

   ====================  =======================  ==========
   Part                  back-to-back trains, mW  whole run, mW
   ====================  =======================  ==========
   clock trees           47.2                     14.8
   registers             123.7                    35.1
   combinational logic   25.8                     3.5
   SRAMs                 39.4                     3.5
   pads                  22.3                     10.0
   leakage               0.03                     0.03
   total                 258.2                    67.0
   ====================  =======================  ==========

The workload is the testbench run ``test=workload`` with the ring at its
10 MHz. It loads the 144 taps of one set through the ring, 144 frames of
at least 64 ring cycles or about 0.9 ms of its 1.24 ms, and then runs one
train and six back to back, each about 20.5 us, at the ADC rate. The
operating figure is taken over the six back-to-back trains, from 1,093.5 us,
after the last tap write, to 1,227.5 us, 0.5 us after the last output word.
The whole run averages a chip that is idle most of the time. Switching
activity comes from the routed netlist simulated without cell delays, so
glitch power is left out. Power was computed at the typical corner (1.20 V,
25 C) only.


Hand-off views
==============

``make views`` writes the views below into ``build/views/`` from the
routed database that sign-off reads, and ``make views-check`` reads each
one back with another tool and fails on any miss. The LEF abstract and the
three Liberty models are small and committed in ``views/``, and the
sign-off command compares them with freshly built ones (rebuilt group,
4 of 4 items passed in the release run). ``make RELEASE=1.2 views`` and
``make RELEASE=1.2 views-check`` do the same for release 1.2 from its
release commit, whose abstract and models are committed in ``views/1.2``
of that commit. Its abstract is
that of 1.1 (the routing blockages of a few Metal wires differ from 1.0),
its netlists link 338,736 instances, and its models differ
from those of 1.1 by less than a picosecond. The table gives the figures
of release 1.0.

.. list-table:: Views of the release layout
   :header-rows: 1
   :widths: 20 24 10 46

   * - View
     - File
     - Size
     - Read back
   * - GDS, merged chip with seal ring and fill
     - ``bpm_top.gds``
     - 470 MB
     - KLayout finds the top cell bpm_top with the box of the die,
       3006 x 3006 um
   * - Verilog netlist, routed
     - ``bpm_top.v``
     - 35 MB
     - OpenSTA links 338,683 instances and 53 ports against the kit's
       Liberty
   * - Verilog netlist with supply pins
     - ``bpm_top_pg.v``
     - 45 MB
     - OpenROAD links the same instances and 57 ports against the kit's
       LEF
   * - SPEF
     - ``bpm_top.spef``
     - 287 MB
     - OpenSTA annotates every driver with a load (66 drivers without
       parasitics, none of them with a load)
   * - SDC, func and shift
     - ``bpm_top_func.sdc``, ``bpm_top_shift.sdc``
     - 20 kB, 13 kB
     - OpenSTA reads each on the netlist, with 6 clocks in func and 1 in
       shift
   * - LEF abstract
     - ``bpm_top.lef``
     - 65 kB
     - OpenROAD finds the outline of the die and 57 pins for the 57
       ports, each pin a bond pad on TopMetal2
   * - Liberty, func, slow, typical and fast corners
     - ``bpm_top_slow.lib``, ``bpm_top_typ.lib``, ``bpm_top_fast.lib``
     - 193 to 197 kB
     - OpenSTA and synthesis each read one cell. At each corner 282 arcs
       agree with the full timing of the ports within 5 ps or 1%.

There is one SPEF because the kit's RC rules have one corner, the nominal
one, which sign-off scales for the slow and fast corners (see Jitter). The
SDC files are the func and shift constraints as the timer writes them
after reading the routed netlist. The models cover func mode only, and
shift timing is in the SDC and in these notes.

The models are written by the layout tool's timer and checked against that
timer's full timing of the ports. OpenSTA, the sign-off timer, reads the
same netlist and SPEF a little differently and needs the ADC data held up
to 9 ps longer at the slow corner than the models state (0.1 to 9 ps,
depending on the pin). Board timing done with the models should therefore
add 10 ps to their ADC hold times, or take the hold from the table in ADC
inputs.


Open items
==========

- Releases 1.0 and 1.1 drop and count a trigger whose start index lies
  just before a wrap of the 15-bit write index, with the index below 256
  after the wrap (Design Review, row R33), about 0.8% of triggers at an
  offset of 250. Release 1.2 starts them.
- The two FIFO read clocks lead their read registers by 0.17 to 0.18 ns in
  the extracted timing, below the 0.2 ns that the clock stage aims at (run
  record Early SRAM clocks and placement density). Their reads keep +0.43
  and +0.47 ns of slack at the slow corner.
- The design has 149,189 logic cells in release 1.0, 149,245 in 1.1 and
  149,312 in 1.2, about 54% above the planned 97,000
  even at the lowest legal LANES, which is why the die is 3006 um
  (9.04 mm2) rather than the 2826 um of the plan's estimate.
- The timing models understate the ADC data hold by up to 9 ps at the
  slow corner against the sign-off timer (see Hand-off views).
- Power is known at the typical corner only. The supply currents and IR
  drop above scale with it.
- The IO supplies and the simultaneous switching of the east bus were not
  analysed.
- Scan capture is not timed and no test patterns exist, so the chains are
  only known to shift (scan flush).
