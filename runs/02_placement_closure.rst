Placed setup timing at LANES 3
==============================

Each run below is the full flow from synthesis to the placed design
(``make place``, 8 threads) on the commit named, read at the slow corner
in func with ideal clocks and placement parasitics. From the second run on,
the placement script gives the registers 0.3 ns of clock latency and the
SRAM clock pins none, as the clock plan taps them, and gives out_clk the
latency of its forwarding register and pad (4.8 ns). The whole flow takes
about three minutes.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - WNS (ns)
     - TNS (ns)
     - Worst group
   * - 6c8114a
     - first placement at LANES 3
     - -2.47
     - -56.18
     - out_data (ideal forwarded clock), result buffer -1.44, SRAM reads -0.76
   * - bda3209
     - read registers fixed at the SRAM pins, clock estimates, output
       registers at the pads
     - +0.27
     - 0.00
     - none failing
   * - ab31cd6
     - synthesis setup margin, result SRAM inputs staged per bank
     - -1.31
     - -6.95
     - scan-in pad to a core flop's scan data pin, tap address -0.42
   * - 77cef56
     - tap request registered at the engine, scan-in paths cut in func
     - +0.23
     - 0.00
     - none failing
   * - 6de9a08
     - chains start in their scan-in pad's ADC domain, no false path
     - +0.06
     - 0.00
     - none failing

The first run missed by 2.47 ns for three reasons. With ideal clocks the
forwarded clock leaves out its own register and 16 mA pad, so every
out_data path looked 4.5 ns late. The SRAM read registers sat up to a few
hundred microns from their pins behind repair inverters, and the SRAM's
5.6 ns clock-to-output (with derate) leaves no room for that::

   5.61    5.61 ^ u_engine1.u_tap_sram1.u_macro/A_DOUT[15]
   0.54    6.15 v rebuffer9289/Y (sg13g2_inv_2)
   0.41    6.55 ^ rebuffer9288/Y (sg13g2_inv_4)
          -0.76   slack (VIOLATED)

The result buffer drove the address registers of both result SRAMs, which
stand 1000 um apart, from one bank select through five levels of logic.
The fixes were a register stage per bank in the RTL, and the read
registers fixed within 31 um of their pins in the placement script.

The third run shows what the timer does with the scan chains in func. It
still checks the scan data pin with scan_en held at 0, so the first flop of
a chain, fed from an ADC data pad with a 4.5 ns input delay, looked like a
crossing into core_clk that missed by 1.31 ns. A false path removed the
miss but left the crossing without a bound, which the early sign-off run
failed. The chains now start on a flop of the pad's own ADC domain, where
the path is an ordinary input path. The tap address, decoded on its way
from the register file in the centre column to engine 0, got a register at
the engine.

The last run's worst path is inside engine 2's LMS unit (+0.06 ns). The
early sign-off run on that placed DEF passes lock, constrained, exceptions
and sdc. Hold, routing and the clock tree are not run yet, and the 0.3 ns
SRAM clock offset and the out_clk latency are estimates that the clock
tree stage must build.
