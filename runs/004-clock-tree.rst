First clock tree
================

Run: ``make cts NUM_THREADS=6`` on commit 1ab24e7, after ``make stitch``.
Both stages are outside the test command. Timing uses estimated wires, the
slow corner ss_100C_1v60 and the fast corner ff_n40C_1v95 loaded together,
and the SRAMs' typical view at both, so SRAM paths are estimates.

Stitching made nine chains: eight on clk_core of 878 or 879 flops each, and
chain 8 with the 71 clk_cfg flops. No chain ends on a synchronizer's first
stage. The tree was built with clkbuf_16 from a root beside each clock pin on
the south edge. The SRAM clock pins were taken off before the tree and hung on
the nearest ungated register leaf afterwards, and the 32 lane clock gates were
sized up to sdlclkp_4, because sdlclkp_1 gave up to 1.5 ns of clock slew.

From ``build/dedisp/cts/summary.rpt`` after setup and hold repair::

   slow  setup  wns    0.097 ns  tns      0.000 ns
   slow  hold   wns    0.284 ns  tns      0.000 ns
   fast  setup  wns    4.014 ns  tns      0.000 ns
   fast  hold   wns    0.050 ns  tns      0.000 ns

What is wrong with it:

* ``electrical.rpt`` lists 32 slew violations on the clock network, up to
  0.71 ns against the 0.5 ns bound, at leaf buffers whose loads are spread
  over about 600 um and at the split buffers that feed them.
* ``skew_slow.rpt`` shows clk_core registers at 3.30 ns and 4.54 ns of
  latency at the slow corner, and the lane clock gates at 2.39 ns, so skew
  among registers is over 1.2 ns. Hold repair absorbs it with buffers, and it
  costs port budget. The same stage on the placement before record 003 gave
  1.5 ns among the ungated registers.

The next run should group leaves by distance rather than by count and balance
the gated branches against the free ones before any repair. Detailed routing
waits for that.
