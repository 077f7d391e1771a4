Trigger synchronizer wrapper
============================

The mend of R40 (945adb8) wrote the two trigger synchronizer stages of
adc_capture inline, without reset, so the trigger synchronizer was the
only one of the design outside the synchronizer wrapper. sync_cell now
takes a RESET parameter, and adc_capture instantiates it as u_trig_sync
with RESET = 0 (003896f). trig_last and the armed bits are unchanged.

Function
--------

Synthesis of 003896f gives the same cells as that of 983fd6b, 135,642 in
all with 20,034 registers, and its cell report is equal line for line. The
instance lists differ in four names only::

   < sg13g2_dfrbpq_1 \u_adc_capture_a.u_trig_sync.sync_stage1$_DFF_P_
   < sg13g2_dfrbpq_1 \u_adc_capture_a.u_trig_sync.sync_stage2$_DFF_P_
   > sg13g2_dfrbpq_1 \u_adc_capture_a.trig_sync$_DFF_P_
   > sg13g2_dfrbpq_1 \u_adc_capture_a.trig_sync_stage1$_DFF_P_

and the same for side B. Every other synchronizer keeps its register
names, and the scan pattern of a first stage (``*sync_stage1*``) matches
the new first stage as it matched the old one. ``make equiv``, ``make
unit``, ``make reset-check``, ``make bench-probes`` (8 of 8, among them
trigger_in_reset) and ``make trace-compare`` (20 of 20) passed on 003896f.

Layout
------

The netlist differs only in names, yet ``make gds THREADS=8`` placed it
differently from 983fd6b (u_engine1.slot[0], for example, moved by 85 um),
so the layout is a new one. It routed with no router, unrouted or antenna violation. The route stage
found no setup path under its 0.1 ns margin (func +0.220 ns, shift +0.670
ns at the slow capacitance) and sized seven core_clk buffers from buf_2 to
buf_4::

   route_repair: core_clk rise sinks spread 0.626 ns before sizing
   route_repair: clkbuf_6_28__f_u_engine3__00138_ sg13g2_buf_2 to sg13g2_buf_4, spread 0.619 ns
   ...
   route_repair: clkbuf_0_u_engine3__00168_ sg13g2_buf_2 to sg13g2_buf_4, spread 0.606 ns

It stopped at 0.606 ns, above its aim of 0.55 ns, when no buf_1 or buf_2
that it had not tried was left on the latest sink's path. The clock report
on the rerouted database reads core_clk skew 0.583 ns against its limit of
0.6 ns, from an SRAM clock pin (u_results.u_bank0, 1.888 ns, early by
design) to an engine 3 multiplier register (2.472 ns).

.. list-table:: Layout against that of the reset mends
   :header-rows: 1

   * - Figure
     - 983fd6b
     - 003896f
   * - setup func / shift, slow (ns)
     - +0.106 / +0.643
     - +0.221 / +0.665
   * - hold func slow / typ / fast (ns)
     - +0.253 / +0.138 / +0.054
     - +0.223 / +0.139 / +0.080
   * - hold shift slow / typ / fast (ns)
     - +0.245 / +0.138 / +0.054
     - +0.095 / +0.073 / +0.041
   * - output setup / hold, func (ns)
     - +2.846 / +0.762
     - +2.588 / +0.768
   * - core_clk skew / insertion, slow (ns)
     - 0.540 / 3.091
     - 0.583 / 3.051
   * - hold buffers
     - 1,418, 0.72%
     - 1,500, 0.74%
   * - standard cells (count, um2)
     - 158,683, 2,564,975
     - 159,087, 2,569,588
   * - power over the trains, typical (mW)
     - 185.00
     - 184.88
   * - static IR drop, VDD / VSS
     - 1.25% / 1.21%
     - 1.26% / 1.22%

The worst shift hold is now u_adc_capture_a.write_gray[6] into reader A's
pointer synchronizer at the fast corner, +0.041 ns. The chains, stitched by
placement, need 89 lockup latches instead of 93, and sign-off timed 85,050
endpoints instead of 85,058.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran on
the layout of 003896f in a build of its own. Every group passed but two::

   FAIL  rebuilt      0 of 4 items passed, 0 s
           fail views/bpm_top_fast.lib: 287 entries differ from build/views/bpm_top_fast.lib: ...
   OPEN  rtl          0 of 1 items passed, 247 s
   PASS  drc          3 of 3 items passed, 9629 s
   SIGNOFF FAIL bpm_top (not signed off): 28 passed; failed: rebuilt; open: rtl; not applicable: frozen, levels, faults, record

The committed views were still those of 983fd6b, since the run was started
before the new ones were written. They were committed in e3ccbac, and
``signoff run --only rebuilt,lock`` then passed on that commit (4 of 4 and
2 of 2). The rtl group gave the same $mem_v2 error as before and stays on
its pending row. Slack 36 of 36, clocks 19 of 19, lvs 26 of 26, gatesim 24
of 24, bench 18 of 18, crossings 10 of 10, equiv 6 of 6 and mutants (29 of
30, 19 of 20, the same two survivors) passed. The drc group passed in
2 h 40 min with 0 counted markers, and the 1,014 Pad.fR markers inside the
kit's IO cells are not counted. Every own check that ``make signoff`` runs
after the command passed in the same build. CI on a fresh clone of 00018cc,
with an empty HOME, passed 41 of 41 steps in 34 minutes and routed the same
layout (the route stage again sized seven clock buffers, setup func +0.220
ns).

What failed or went unchecked
-----------------------------

- The whole run failed its rebuilt group, which passed in a run of its own
  once the views were committed. No whole run has been made with the new
  views committed from the start.
- The route stage's clock sizing ended 0.056 ns above its aim. The clock
  report passes with 0.017 ns to spare.
- Power at the slow and fast corners and over the whole run was not run
  again on this layout.
- The route stage's repair sees only the slow corner, and hold was judged
  by the sign-off run alone.
