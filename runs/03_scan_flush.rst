Scan flush of the placed design at LANES 3
==========================================

We shifted all 16 chains of the placed LANES = 3 design (commit f86aafc,
``make place`` with 4 threads, 37 s) in shift mode and compared every
scan output with its input. The netlist was written from ``6_placed.odb``
by ``make netlist`` and simulated with the PDK's models of the standard
cells, pads and SRAMs, without cell timing. test_mode, scan_en and rst_n
are held at 1, and core_clk runs at 40 ns. Inputs change 10 ns after the
rising edge and outputs are read 24 ns after it, as in the shift
constraints.

Each chain gets 200 random bits, then 1,257 ones, then 1,449 random bits,
2,906 shift cycles in all. The ones are longer than any chain, so at cycle
1453 every scan flop holds a 1. The testbench checks there that the four
SOFT_RESET flops of the register file (``u_regs.soft_reset[3:0]``) read 1,
and it checks in every cycle that none of the 12 nets that drive the
flops' reset pins (the rst_n pad, the reset synchronizer bypass muxes and
the soft-reset gates) leaves 1. From the cycle in which a chain's first
input bit should appear, every output bit must equal the input bit that
many cycles earlier. An unknown output counts as a failure.

Expected delay
--------------

The expected delay of a chain is worked out from the chain report and the
clock of each cell in the netlist, by following one bit along the chain
edge by edge. A lockup latch is open while the clock of the flop before it
is low, so it holds a bit for half a cycle where it sits between flops of
opposite clock phase. Every flop counts one cycle, and a run of
falling-edge flops between two lockup latches counts one cycle more.
Chains 4 and 7 have such a run (51 falling-edge flops of ADC B and 45 of
ADC A), and they shift in 1,249 cycles with 1,248 flops. A falling-edge
flop at the head of a chain counts as an ordinary flop, because its latch
makes up the half cycle that it gains.

Results
-------

The flush took 15 s with 3 threads, and writing the netlist 1.4 s. Every
chain passed.

=====  ========  =====  =======  =====  =======  ==========  =======
Chain  Scan in   Flops  Lockups  Delay  Checked  Mismatches  Unknown
=====  ========  =====  =======  =====  =======  ==========  =======
0      adca 0    1249   1        1249   1657     0           0
1      adca 1    1249   1        1249   1657     0           0
2      adca 2    1248   3        1248   1658     0           0
3      adca 3    1249   1        1249   1657     0           0
4      adca 4    1248   5        1249   1657     0           0
5      adca 5    1249   1        1249   1657     0           0
6      adca 6    1248   2        1248   1658     0           0
7      adca 7    1248   3        1249   1657     0           0
8      adca 8    1249   1        1249   1657     0           0
9      adca 9    1249   1        1249   1657     0           0
10     adca 10   1249   1        1249   1657     0           0
11     adca 11   1249   1        1249   1657     0           0
12     adcb 0    1249   1        1249   1657     0           0
13     adcb 1    1248   1        1248   1658     0           0
14     adcb 2    1249   1        1249   1657     0           0
15     adcb 3    1249   2        1249   1657     0           0
=====  ========  =====  =======  =====  =======  ==========  =======

Chain i shifts out on out_data[i]. The testbench ended with::

   4 of 4 watched flops at 1 in cycle 1453, 0 failing reset net samples in 12 nets
   SCAN FLUSH PASS

Failing case
------------

``make scan-flush-bad`` swaps the scan inputs of two neighbouring flops in
the middle of chain 5 (``u_engine1.line_amplitude[7]`` and
``u_engine1.u_update.amplitude[7]``), so that the first loops on itself and
the chain is one flop short. Only chain 5 failed, and the testbench found
the delay that its output does follow::

       5   5    5   1249     1657         203        0  FAIL
          out_data[5] repeats its input exactly with a delay of 1248
   SCAN FLUSH FAIL

The 203 mismatches are about half of the 400 random bits that reach the
output, since a shift by one cycle leaves the ones in the middle unchanged.

Not checked
-----------

The simulation has no cell or wire delays, so it shows the order of the
chains and the shift-mode logic, not hold in shift. The lockup latches at
the falling-edge trees open on the same edge at which the next flop
captures, and only the shift-mode timing run can show that the flop takes
the old bit there, as the expected delays assume. The routed netlist has
not been run yet. Its clock tree buffers give leaves of one tree
different depths, which a simulation without delays can turn into false
races, so that run should be made with the router's delays annotated.
Capture (scan_en = 0) is not exercised.
