# Umatilla-DEDISP

The dedisp tile is the two-stage subband dedispersion engine of one beam of
the FRB search back-end. It takes 256-channel, 8-bit spectra on a 64-bit
AXI4-Stream input, sums them along 8 coarse DMs and 24 fine DMs per coarse
DM (192 trials), and sends 16-bit sums on a 128-bit AXI4-Stream output. Slopes,
steps and status are reached through a request and acknowledge register port
on a separate clock. It is built in sky130 (sky130_fd_sc_hd and five
256x32 and four 512x32 OpenRAM macros) at 75 MHz, as one hardened level,
`dedisp`.

![placed dedisp tile](runs/place.png)

## Targets and results

Figures come from commit `1ab24e7`, runs `make groute` and
`signoff run signoff/dedisp.toml --only lock,design,bench,coverage,mutants`
(records in `runs/`).
Timing at placement uses estimated parasitics and ideal clocks, so it is no
sign-off figure.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 64 cycles a spectrum | 64.0 | bench `test=workload` |
| latency at the sustained rate | at most 900 cycles | 735 | bench `test=workload` |
| latency after an output stall | at most 900 cycles | 774 | bench `test=stall` |
| latency at one spectrum in 100 cycles | 900 (stated bound 3P + 600) | 843, open for the top level | bench `test=slow` |
| cells | about 38,000 (FINE_LANES 24 to 40) | 45,763 at 24 lanes | `make synth` |
| clk_core setup at ss_100C_1v60, placed | met at 13.333 ns | +1.09 ns worst slack | `make place` |
| clk_core setup, global route | met at 13.333 ns | +0.74 ns worst slack, no overflow | `make groute` |
| outline | 1.6:1 at 48% | 2919.16 x 1822.40 um die, 48.0% | `make floorplan` |
| coverage | 90% lines and branches | 99.7% and 99.6% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 control | passed, 4 survivors | `signoff --only mutants` |
| layers | signals met1 to met4 | met1 to met4 | floorplan check |
| routed timing, DRC, LVS, IR drop, power | sign-off | not run yet | |

## What is closed and what is open

Closed: the specification, the reference model and the testbench (eleven
runs, every beat checked), RTL of every unit at full size with 24 fine lanes,
coverage, the mutant bars, the constraints of both modes, and the flow from
synthesis through placement and global route with the floorplan of the plan.

Open:

* The design is not signed off. Detailed routing, GDS and the full
  `signoff run` have not been run, so every routed check (slack with
  parasitics, electrical, antennas, grid and IR drop, power, DRC, LVS,
  equivalence, crossings, gate-level simulation) is open, and so are the
  project's own scan shift simulation and four-state simulation.
* Scan stitching (`make stitch`, nine chains) and the clock tree (`make cts`)
  exist as first versions outside the test command. The tree meets setup
  (+0.10 ns) and hold (+0.05 ns at the fast corner) with estimated wires, but
  leaves 32 clock-slew violations up to 0.71 ns against 0.5 ns and over
  1.2 ns of clk_core skew at the slow corner (`runs/004-clock-tree.rst`), and
  `flow/groute.tcl` still reads the placed database, not the tree's.
* Four mutants survive the testbench. Each is explained in
  `runs/002-mutants.rst`, and none is shown to be reachable at the ports.
* Below the sustained input rate the latency is `3P + 600` cycles and passes
  900 cycles near one spectrum in 100 cycles. The four-sample pass makes this
  wait unavoidable inside the tile, and it is listed for the top level.
* The ECO revision (DM output on the north edge, tighter port budgets) has not
  been started.

## Using it

Tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, the
sky130A PDK in `$PDK_ROOT`, the OpenROAD flow scripts' sky130hd platform in
`$FLOW_HOME` (read at run time only), and the machine's `signoff` command,
which is the project's sign-off. Only SIGNOFF PASS from it is sign-off.

| command | what it does |
|---|---|
| `make check` | the test command: bench, coverage and mutants through `signoff`, the flow to placement, `signoff --early` on the placed database, and the floorplan check with its deliberate fault |
| `make place` | synthesis, scan flops, floorplan, power grid and placement into `build/dedisp/` |
| `make groute` | global route of the placed design, with the use of the row gaps |

`build/` may be a link to a folder elsewhere. A stage runs again only when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model and SRAM behavioural models |
| `constraints/` | the SDC of both modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the floorplan check |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | run table, run records, layout picture |
| `tests/` | deliberate faults for the project's own checks |
