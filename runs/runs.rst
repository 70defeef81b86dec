Runs
====

Each row is one run of the flow from a clean build folder at 8 threads.
Setup and hold are clk_core at ss_100C_1v60 with the SDC as written (5%
derates, 400 ps setup and 50 ps hold uncertainty), ideal clocks and estimated
parasitics. Area is the placed standard-cell area, taps and repair buffers
included. DRC is not run before routing.

=========  ===========  ==============  ========  ========  ========  ========  ====  ============  =============================
record     commit       stage reached   WNS (ns)  TNS (ns)  hold WNS  overflow  DRC   area (um2)    decided
=========  ===========  ==============  ========  ========  ========  ========  ====  ============  =============================
001        a0d9321      synthesis       n/a       n/a       n/a       n/a       n/a   n/a           FINE_LANES 24 by cell count
003        9e70cfc      global route    -1.62     -1.62     +0.32     0         n/a   629,591       clamp gather missed the period
003        1ab24e7      global route    0.00      0.00      +0.31     0         n/a   627,274       clamp reports registered per lane
004        1ab24e7      clock tree      +0.10     0.00      +0.05     n/a       n/a   n/a           tree breaks clock slew, open
=========  ===========  ==============  ========  ========  ========  ========  ====  ============  =============================

WNS and TNS are those of global route, and for record 004 those of the clock
tree with estimated wires, hold there at the fast corner. At placement the worst setup slack was
+1.18 ns before and +1.09 ns after the fix of record 003, both on
``s_axis_tlast`` into the input writer at the 6.7 ns budget of the ECO.
