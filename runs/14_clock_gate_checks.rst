Clock gates and their test enables
==================================

Fatsia-BPM has five clock gates today, all of them the kit's latch gate
``sg13g2_slgcp_1`` behind the RTL wrapper ``clock_gate``. Each
cancellation engine has one on its whole register set, and one more makes
``out_clk_int`` from ``core_clk``. Release 2.0 adds a gate for every
cluster of 16 to 20 flops of a register bank. Their test enable will be
``scan_en`` alone, and only the out_clk gate, which must run in capture,
keeps ``test_mode``. We added four checks that hold for any number of
gates and ran them on the routed layout of the current sources and on a
rebuild in which the engine gates take ``scan_en`` alone.

A gate is any instance of a ``sg13g2_slgcp_*`` cell, or any cell with a
``GCLK`` pin whose instance name contains ``clock_gate``. Engine gates are
the ones under ``u_engine<n>``, and the out_clk gate is
``u_clock_reset.u_out_clk_gate``. Every other gate counts as a bank gate.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - What it does
     - Seen to fail by
   * - ``gate-clocks``
     - lists each gate with its register and macro sinks, the clock
       latency of its CLK pin and the delay from that pin to its sinks
       (least and most), func at the slow corner, with engine gates
       summed apart
     - (report, fails only when it cannot run or a gate has no clocked
       sink)
   * - ``gating-report``
     - setup and hold of every GATE pin against its own CLK pin, func and
       shift at slow, typ and fast, with the extracted parasitics and the
       constraints' uncertainty and derates, failing on any negative or
       untimed check
     - ``gating-report-bad``, 7 ns of wire delay on every enable
   * - ``gate-test-enable``
     - traces each gate's SCE back through buffers and inverters in the
       routed netlist and lists its source and the ports of its cone,
       failing when a gate other than the out_clk gate sees ``test_mode``,
       when such a gate does not see ``scan_en``, or when the out_clk gate
       does not see ``test_mode``
     - ``gate-test-enable-bad``, a netlist copy with engine 0's SCE on the
       ``test_mode`` pad
   * - ``capture-hold``
     - simulates the routed netlist, shifts random bits into all 16 chains
       with each gate's enable register loaded shut, then gives two
       capture edges with ``test_mode`` high and ``scan_en`` low, and
       counts the registers behind each gate that change on an edge at
       which its GATE pin was low
     - ``capture-hold-bad``, the same netlist copy as above

The capture testbench places each shifted bit with the chain model of the
scan flush and reads back every loaded register behind a gate before the
first capture edge, so a wrong load fails the run on its own. All 16,588
such registers on chains held the bits shifted in, in every run below.

Gates of the current sources
----------------------------

Func at the slow corner, extracted parasitics. The subtree delays are the
least and the most of the sink latencies less the CLK pin latency.

.. list-table::
   :header-rows: 1
   :widths: 34 10 11 8 12 12 13

   * - Gate
     - Kind
     - Registers
     - Macros
     - CLK (ns)
     - Subtree min (ns)
     - Subtree max (ns)
   * - u_clock_reset.u_out_clk_gate.u_cell
     - out_clk
     - 65
     - 0
     - 1.595
     - 0.999
     - 1.087
   * - u_engine0.u_clock_gate.u_cell
     - engine
     - 4148
     - 2
     - 1.403
     - 0.926
     - 1.211
   * - u_engine1.u_clock_gate.u_cell
     - engine
     - 4147
     - 2
     - 1.492
     - 0.724
     - 1.091
   * - u_engine2.u_clock_gate.u_cell
     - engine
     - 4148
     - 2
     - 1.395
     - 0.786
     - 1.210
   * - u_engine3.u_clock_gate.u_cell
     - engine
     - 4148
     - 2
     - 1.411
     - 0.769
     - 1.143

The four engine gates hold 16,599 sinks with subtree delays from 0.724 to
1.211 ns. The out_clk gate reaches its 65 registers through the clock mux
``u_out_clk_mux``, which the walk passes in func. The register counts
include the scan lockup latches behind a gate (none to two per engine),
which the capture testbench leaves out, so it judges 4147 flops in each
engine.

Gating checks
-------------

Worst slack of each gate's GATE pin in ns, setup over hold.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Gate
     - func slow
     - func typ
     - func fast
     - shift slow
     - shift typ
     - shift fast
   * - u_clock_reset.u_out_clk_gate.u_cell
     - 4.367 / 1.462
     - 5.049 / 0.900
     - 5.424 / 0.593
     - 36.959 / 1.462
     - 37.641 / 0.900
     - 38.016 / 0.593
   * - u_engine0.u_clock_gate.u_cell
     - 3.957 / 1.831
     - 4.801 / 1.119
     - 5.277 / 0.720
     - 36.549 / 1.831
     - 37.393 / 1.119
     - 37.869 / 0.720
   * - u_engine1.u_clock_gate.u_cell
     - 4.146 / 1.645
     - 4.899 / 1.020
     - 5.319 / 0.674
     - 36.738 / 1.645
     - 37.491 / 1.020
     - 37.911 / 0.674
   * - u_engine2.u_clock_gate.u_cell
     - 4.209 / 1.704
     - 4.947 / 1.054
     - 5.360 / 0.694
     - 36.801 / 1.704
     - 37.539 / 1.054
     - 37.952 / 0.694
   * - u_engine3.u_clock_gate.u_cell
     - 3.881 / 1.941
     - 4.739 / 1.187
     - 5.245 / 0.767
     - 36.473 / 1.941
     - 37.331 / 1.187
     - 37.837 / 0.767

The timer reports each one as a clock gating check with the cell's library
setup and hold. Hold slack is large because the gates hang near the root of
the core_clk tree (0.51 ns at the fast corner for the out_clk gate), while
their enable registers sit on leaves (0.89 ns for ``div_q``). In shift the
gates are held open by SCE, so the GATE figures there only show that
nothing is untimed. With 7 ns on every enable wire the report fails as
intended, for example::

    FAIL u_engine0.u_clock_gate.u_cell: setup slack -3.516 ns at GATE in func at slow
    FAIL worst gating setup slack -3.516 ns in func at slow

Test enables
------------

On the current sources each engine gate takes ``test_mode || scan_en``
from an OR gate in the engine, so the query and the capture simulation
both fail::

    u_engine0.u_clock_gate.u_cell   engine   sg13g2_or2_1 u_engine0._31513_   scan_en, test_mode
    FAIL u_engine0.u_clock_gate.u_cell has test_mode in its test-enable cone, so it runs in capture

We changed the engine's gate in ``rtl/cancel_engine.sv`` to take the scan
enable alone and rebuilt the layout::

    -    .test_enable (test_mode || scan_en),
    +    .test_enable (scan_en),

.. list-table:: Capture simulation, registers changed on an edge with the enable low
   :header-rows: 1
   :widths: 34 22 22 22

   * - Gate
     - Current sources
     - Engine gates on scan_en
     - Engine 0 SCE on test_mode
   * - u_engine0.u_clock_gate.u_cell
     - 932 of 4147
     - 0
     - 847
   * - u_engine1.u_clock_gate.u_cell
     - 897 of 4147
     - 0
     - 0
   * - u_engine2.u_clock_gate.u_cell
     - 906 of 4147
     - 0
     - 0
   * - u_engine3.u_clock_gate.u_cell
     - 949 of 4147
     - 0
     - 0
   * - Result
     - CAPTURE HOLD FAIL
     - CAPTURE HOLD PASS
     - CAPTURE HOLD FAIL

On the rebuild every engine gate traces to the ``scan_en`` pad with nothing
else in its cone, and ``gate-test-enable`` passes. The gating checks of the
rebuild pass too, with a worst setup slack of 3.818 ns and a worst hold
slack of 0.617 ns (func, slow and fast).

Open points
-----------

- In each capture run the enable of every engine was low on the first
  edge and high on the second, so each gate was judged on one edge.
- The simulation has no cell delays, so a gate's latch and the registers
  behind it switch in the same time step. The load read-back and the clean
  run on the rebuild show that this does not upset the result here.
- After the change, ``test_mode`` is no longer used inside
  ``cancel_engine``, and its port can go.
- In capture the out_clk mux selects the core_clk pad, so the out_clk
  gate's own output reaches no register there. Its ``test_mode`` enable is
  kept as planned.
- A ``make build/views/bpm_top.spef`` in the same make as the fill that it
  follows left the old SPEF in place, because the filled database has no
  rule of its own. A second make extracted the new layout.
- The new targets are not part of the sign-off's own checks yet.
