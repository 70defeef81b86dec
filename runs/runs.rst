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
003        7bb98d5      global route    0.00      0.00      +0.32     0         n/a   630,101       floorplan and flow as built
=========  ===========  ==============  ========  ========  ========  ========  ====  ============  =============================

At placement the worst setup slack was +1.18 ns (``s_axis_tlast`` into the
input writer at the 6.7 ns budget of the ECO) and the worst hold slack +0.30
ns. At global route the worst setup slack was +0.10 ns
(``u_delay/base_coarse_reg`` into ``u_delay/base_multiple``, 38 cells).
