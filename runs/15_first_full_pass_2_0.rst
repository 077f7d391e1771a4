First full pass of release 2.0 and the RTL freeze
=================================================

The RTL of 2.0 puts 833 bank gates in front of 12,005 flops (Design
Specification, section Release 2.0). This pass took it through the flow on
the 3006 um outline of 1.x, with the spare cells and the clock-tree naming
that lets the scan chains cross gated branches, and gave the routed area
from which the outline of 2.0 is fixed.

RTL
---

.. list-table:: Runs on the gated RTL (commit 2eca9aa and the working copy before it)
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Result
   * - ``make synth``
     - 125,568 logic cells (149,312 in 1.2), 20,027 registers (8 new
       row-enable registers in the readers), 838 clock gates
   * - ``make equiv``
     - EQUIVALENT
   * - ``make test``
     - lock, design, bench 18 of 18, coverage and mutants pass; mutants 29
       of 30, the survivor an inverted address bit of a tap SRAM (see
       below)
   * - ``make bench-probes``, ``make unit``, ``make reset-check``
     - 5 of 5, ENGINE PASS, RESET CHECK PASS
   * - ``make trace-compare``
     - first FAIL, then 17 of 17 equal (see below)

The first trace comparison of the whole gated RTL failed in one run
although every testbench run passed::

   FAIL +test=ring: ring_out differs first at 1059785600 ps, reference 1, candidate 0
   16 passed, 1 failed

A dump of the engines in both RTLs showed the divergence long before:
at 1,049.648 us the engines' gated clocks ran in 1.2 with their activity
enable low, because the ring run raises test_mode for a while and the
engine gate's test enable was test_mode or scan_en. In the first gated RTL
the engine gates took scan_en alone, so the slot sequencers stood still,
and a millisecond later one ring response left a core cycle later. The
engine gates therefore keep test_mode or scan_en, and a bank gate inside an
engine ANDs its bank enable with the activity enable or test_mode. All 17
runs are then equal at every output port, and in capture a bank gate still
follows its own enable (Design Review, row R34).

The survivor, ``u_engine0.memory_address[3]`` inverted at the address pin
of tap SRAM 1, is invisible from outside: the SRAM is written and read
through the same inverted bit. In 1.2 the sign-off command proves such a
mutant equal and sets it aside, but it cannot model arrays whose rows are
written from several gated clocks and skips that proof. It stays listed;
the mutant bar (26 of 30) is met.

Layout
------

``make fill THREADS=8`` on the working copy of 0060455 with the gated RTL:
0 router violations, 0 unrouted nets, 0 antenna violations. Worst slack on
the global routes (slow corner): func setup +0.216 ns, hold +0.213 ns,
shift setup +1.035 ns.

.. list-table:: Routed cells against the baseline (``make cell-report``)
   :header-rows: 1

   * - Kind
     - Baseline (um2)
     - First pass of 2.0 (um2)
   * - registers
     - 1,271,829
     - 1,272,148
   * - clock gates
     - 154
     - 25,848
   * - clock tree buffers
     - 58,306
     - 77,504
   * - logic
     - 1,177,700
     - 1,016,995
   * - repair buffers
     - 148,732
     - 126,785
   * - hold buffers
     - 19,049
     - 19,006
   * - standard cells
     - 2,702,707
     - 2,565,052
   * - spare cells
     - none
     - 27,223

The gates and their trees add 45,000 um2, and removing the hold
multiplexers takes 161,000 um2 of logic and 22,000 um2 of repair away: the
standard cells shrink by 5.1%.

Freeze and outline
------------------

With this pass the RTL of 2.0 is frozen. Its 2.565 mm2 of cells, 0.027 mm2
of spares and 0.738 mm2 of SRAMs need a core of 5.046 mm2 at 66%, 2246.4 um
square, and with the bands of 2.0 (332.64 um a side, derived from the kit's
rules in the Design Specification, section New outline) the die is 2912 um.
The power recovery sizing joined the flow at the same commit (7a81a64,
27a4304), so the layout at 2912 um is the first with every step of 2.0
(run record Closure of Release 2.0).

The own checks started on this layout (netlist, SPEF, routed sign-off
checks) were overtaken by that commit: later makes in the same build
folder rebuilt the layout at 2912 um while they ran, and the clock report
read a SPEF of one layout against the database of the other (1.26 ns of
skew, with 7,882 nets unannotated). None of those results is used here;
the checks were run again on the layout at 2912 um.
