# Umatilla-DEDISP

The dedisp tile is the two-stage subband dedispersion engine of one beam of
the FRB search back-end. It takes 256-channel, 8-bit spectra on a 64-bit
AXI4-Stream input, sums them along 8 coarse DMs and 24 fine DMs per coarse
DM (192 trials), and sends 16-bit sums on a 128-bit AXI4-Stream output. Slopes,
steps and status are reached through a request and acknowledge register port
on a separate clock. It is built in sky130 (sky130_fd_sc_hd and five
256x32 and four 512x32 OpenRAM macros) at 75 MHz, as one hardened level,
`dedisp`, in two revisions. The base has the DM output on the east edge. The
ECO revision moves it to the north edge for the top level's revised
floorplan and meets tighter port budgets, as a script on the base's routed
database.

<img src="runs/base.png" alt="routed base" width="420"> <img src="runs/eco.png" alt="routed ECO revision, output pins at the north-east corner of the north edge" width="420">

Base (left) and ECO revision (right), routed; the ECO's output pins sit at the
north-east corner of the north edge.

## Targets and results

Figures come from record 013, **release 1.0**: one `SIGNOFF_ARGS=--record
make signoff` from a clean checkout of commit `e127cfd`, which rebuilt both
revisions from the RTL and ran sign-off and the project's own checks on both
(sign-off figures in `runs/signoff.csv`). Every database, GDS and hand-off
view of that run is byte-identical to those of records 011 (base) and 012
(ECO revision) on commit `1574100`, the SPEF files' date line aside. Timing is sign-off's own, with its
extraction at every corner and in both modes.
Both revisions are **signed off**: `signoff run` ended in SIGNOFF PASS for
`dedisp` (29 checks passed) and for `dedisp_eco` (30 checks passed),
with no item pending, and every one of the project's own checks passed on
both layouts. `signoff run --release` passed on both configurations on the
same layouts (30 and 31 checks, record figures within 2%; records 011 and
012).

| target | specification | base, release 1.0 (013) | ECO revision, release 1.0 (013) |
|---|---|---|---|
| clk_core 75 MHz, setup at ss_100C_1v60 | met, both modes | +0.652 ns func, +11.32 ns shift | +0.652 ns func, +11.32 ns shift |
| hold at ff_n40C_1v95 (and tt, ss) | met, both modes | +0.081 ns (tt +0.102, ss +0.170) | +0.081 ns (tt +0.102, ss +0.170) |
| clk_cfg 25 MHz, asynchronous | timed, crossings listed | crossings pass | crossings pass |
| uncertainty | 400 ps setup, 50 ps hold | in the SDC, sdc check passes | same |
| modes | functional and scan shift at 25 MHz | both timed, both pass | both timed, both pass |
| full scan, clock gates on idle lanes | every register scanned | 7,125 of 7,125 flops on 9 chains, 32 lane gates; shift simulation passes | same chains; shift simulation passes |
| spectrum input | 5.3 ns west (ECO 6.7 ns) | met at 5.3 ns, +0.464 ns at 6.7 ns (record 012 trial, ss) | met at 6.7 ns (+0.464 ns at ss, ECO stage's own timing) |
| DM output | 5.3 ns east (ECO 7.1 ns north) | met at 5.3 ns, east edge | met at 7.1 ns on the north edge (`m_axis_tready` +0.745 ns, outputs +4.67 ns at ss, ECO stage's own timing) |
| register port, south | 18 ns in and out on clk_cfg | met | met |
| port registers | within 500 ps of the mean arrival | 0.332 ns at ss | 0.332 ns at ss |
| outline | 1.6:1 at 48%, die at most 5,330,000 um2 | die 2915.94 x 1825.12 um, 5,321,940 um2 (1.598:1), 48.0% at the floorplan, 53.2% routed | same outline |
| layers | signals met1 to met4, grid met4 and met5 | no signal on met5 | no signal on met5 |
| ECO change | at most 2% of instances added, resized or moved; tree frozen | | 62 of 66,728 instances resized (0.093%; the goal, which counts the 45 also moved twice, reads 0.160%), none added or removed; frozen check passes, 3 clock nets rewired by the router |
| static IR drop | 3% per rail | 0.05% (0.9 mV) | 0.05% (0.9 mV) |
| throughput | at most 64 cycles a spectrum | 64.0 (bench `test=workload`) | same RTL |
| latency at the sustained rate | at most 900 cycles | 735 (774 after a stall) | same RTL |
| latency at one spectrum in 128 cycles | 900 (stated bound 3P + 600) | 927, open for the top level | same RTL |
| cells | about 38,000 (FINE_LANES 24 to 40) | 46,282 synthesized at 24 lanes, 66,728 placed | 66,728 placed |
| clock tree | (no limit) | 1,078 clock buffers, 270 delay cells, latency 5.69 ns ss / 3.20 tt / 2.12 ff | frozen |
| clock-pin slew | 150 ps at tt (sign-off) | 106.4 ps | 106.4 ps |
| slew, capacitance | 0.5 ns, Liberty limits | met, worst 0.449 ns at ss (SRAM `addr0[2]`), 24.4 fF of 27.56 | met, worst 0.449 ns at ss (SRAM `addr0[2]`), 24.4 fF of 27.56 |
| clock-path slew (own check) | 0.5 ns at every corner and mode | 0.463 ns at ss (`clkbuf_leaf_fix_231/A`) | 0.463 ns at ss |
| DRC, LVS, antennas | clean | clean | clean |
| power | (no limit) | 174.3 mW over the workload run, 25.7 mW clock | 174.4 mW, 25.7 mW clock |
| coverage | 90% lines and branches | 99.7% and 99.6% | same RTL |
| mutants | 26 of 30, 14 of 20 control | 27 of 30 (90%), 19 of 20 control (95%); the 4 survivors proved equivalent at their units (`make proofs`) | same RTL |

SRAM paths rest on the macros' typical-only Liberty, so their timing, power
and IR drop are estimates, as sign-off notes. The antenna and electrical
results on the SRAM pins rest on the run-time SRAM views' assumed antenna
areas and removed 0.04 ns limit (the plan, SRAM views), and are estimates too.

## Towards release 1.1: the clock tree rebuilt at its cause

Release 1.0 left sign-off's clock skew figure at 0.930 ns and the project's
clock-path slew check 37 ps inside its bound, and its tree was frozen by the
ECO revision. The work towards release 1.1 respins the base's clock tree with
the RTL, the bench, the port budgets and the outline unchanged, and applies
the ECO revision again by its own script (records 014 and 015; the plan,
Clock tree).

* `make signoff` now measures the `clk_core` arrival at every register, lane
  gate and SRAM clock pin by class and group on sign-off's own slow-corner
  extraction, fails on a spread over 0.45 ns or a tree slew over 0.45 ns, and
  gives each stretch of the trunk and legs estimated against extracted, with
  the reason the estimate misses. On release 1.0 it reads 0.977 ns and
  0.464 ns and fails, as it must; it fails on its deliberate fault too.
* The cause, from that table: the first stretch of the north-east leg, laid
  straight across P2 in the estimate, routed round the macro at 2.3 times its
  length (0.278 pF against 0.136 pF) and made the north-east group, 4,072 of
  the 7,072 register clock pins, 0.28 ns late.
* The tree now runs its trunk and legs on paths clear of the macros, locks
  its drivers where it planned them, gives each macro row's clock pins a tree
  per face, and is balanced again on the global router's wires and on the
  routed extraction (record 014, run B').
* Run B' drew 26.59 mW of clock power against release 1.0's 25.73 mW. The
  leaf clusters now take `clkbuf_8`, made `clkbuf_16` only where the slow
  corner's clock-pin slew passes 0.17 ns, and the balance aims 0.20 ns before
  the latest sink, judged by each leaf's earliest and latest sink rather than
  its mean (record 015).

| figure | release 1.0 (013) | run B' (014) | candidate, runs C1 = R (015) | run D (015) |
|---|---|---|---|---|
| `clk_core` buffers, delay cells | 1,068, 270 | 1,081, 604 | 1,066, 611 | 1,066, 616 |
| latency at ss / tt / ff | 5.693 / 3.198 / 2.120 ns | 5.324 / 2.989 / 1.990 ns | 5.319 / 2.981 / 1.980 ns | 5.330 / 2.987 / 1.984 ns |
| arrival spread at ss, register and SRAM clock pins (target 0.45 ns) | 0.977 ns | 0.375 ns | **0.460 ns** | 0.402 ns |
| sign-off's clock skew figure | 0.930 ns | 0.357 ns | 0.438 ns | 0.383 ns |
| port registers from the mean | 0.332 ns | 0.169 ns | 0.190 ns | 0.185 ns |
| hold buffers | 114 | 96 | 102 | 103 |
| clock power, total power | 25.73, 174.27 mW | **26.59**, 175.18 mW | 25.03, 173.52 mW | 25.05, 173.53 mW |
| setup at ss, hold at ff | +0.652, +0.081 ns | +0.845, +0.083 ns | +0.864, +0.082 ns | +0.839, +0.082 ns |
| worst clock-path slew at ss (target 0.45 ns) | 0.463 ns | 0.370 ns | 0.380 ns | 0.381 ns |
| sign-off, own steps | PASS, all pass | PASS, all pass | PASS, arrival step fails | PASS, all pass |
| how it was built | clean checkout `e127cfd` | resumed at closure | clean checkout `eb1999e` (R), layouts byte-identical to C1 | C1 resumed at closure on `fee713c` |

The candidate of release 1.1, commit `eb1999e`, was built once from a clean
checkout (run R) and came out byte-identical to development run C1, which
signed off both revisions but failed the arrival step at 0.460 ns: the
balance had judged each leaf by the mean of its sinks. Commit `fee713c`
balances on the sinks, and run D, C1's build resumed at closure on it,
signs off both revisions with every own step passing and meets every target
of the tree: spread 0.402 ns, tree slew 0.381 ns, clock power 25.05 mW,
hold buffers 103, latency 5.330 ns, hold at ff +82 ps. Run D is not one
`make signoff` from a clean checkout, and `signoff run --release` was run on
none of these layouts, so release 1.1 is not made; release 1.0 stays the
signed-off release, commit `e127cfd`, from whose clean checkout one `make
signoff` built it (record 013).

## RTL freeze

The RTL is frozen at commit `8b41270`, which loads the input writer's beat
register on every accepted beat. Since then only `rtl/dd_sync.sv` changed, by
a simulation-only option (`DD_SYNC_JITTER`) under which the synchronizer's
first stage settles a cycle late at random; the synthesized netlist is
byte-identical with and without the change. Later RTL changes need a reason
from a report, a review or a failing test. The routed base of that RTL
measures:

| figure | value |
|---|---|
| standard-cell area (taps, tree and repair buffers, fill aside) | 634,512 um2 |
| macro area | 2,091,717 um2 |
| core | 2895.70 x 1803.36 um, 5,221,990 um2 |
| die | 2915.94 x 1825.12 um, 5,321,940 um2, within the locked 5,330,000 um2 |
| utilization, (cells + taps + macros) / core | 53.2% |

## What is closed and what is open

Closed: the specification, the reference model and the testbench (twelve
runs, every beat checked, the wind-down sweep covering every offset for any
seed, and the reset runs with synchronizers that settle late at random), RTL
of every unit at full size with 24 fine lanes, coverage and mutant bars in the
test command with every surviving mutant proved equivalent at its unit, the
constraints of both modes and both revisions, and the flow from synthesis to
GDS and the hand-off views for both revisions. The base is signed off at its
budgets and the ECO revision at its own, each with every check of
`signoff run`, and the project's scan shift and four-state simulations, its
clock-path slew check at every corner and mode and the routed floorplan
check pass on both layouts, each catching its deliberate fault. The clock
tree is built per floorplan group with 270 delay cells (2,714 before), and
closure leaves 80 ps of hold at ff and 0.449 ns of slew for the ECO.
Release 1.0 is commit `e127cfd`: one `make signoff` from a clean checkout of
it signed off both revisions (record 013). On the same commit `make proofs`
proved 6 of 6 in 78 s and `make proofs_fault` rejected 8 of 8 faults, run
beside the release in a clone of its own.

Closed since release 1.0, on the main branch after it: the arrival step of
`make signoff` with its deliberate fault (seen failing on release 1.0's
layouts and on the fault), the measured cause of release 1.0's skew (record
014), the rebuilt tree with its balance on global-route wires and on the
routed extraction, closure's and the ECO stage's antenna repair in sessions
of their own after the repair crashed on a second diode, closure's split
buffer on a path clear of the macros from ends clear of them, the tree's
`clkbuf_8` leaves and a balance on each leaf's earliest and latest sink
(record 015, run D: spread 0.402 ns, tree slew 0.381 ns, clock power
25.05 mW, every target of the tree met, both revisions signed off, every own
step passing), one statement of the slow-rate latency in the interface
specification that the plan and the integration notes follow, and the runs
table's TNS and overflow columns with rows for records 002 and 005.

Open:

* Release 1.1 is not made. Its first candidate, commit `eb1999e`, built from
  a clean checkout (run R, byte-identical to run C1), fails the arrival step
  at 0.460 ns. Run D on commit `fee713c` passes everything but was resumed
  at closure from C1's routed database; one `make signoff` from a clean
  checkout of `fee713c` or later, with every own step, and `signoff run
  --release` on both revisions remain. Run D's spread leaves 48 ps of the
  0.45 ns bound.
* The global-route stage's own antenna repair (flow/route.tcl) still runs
  several iterations in one session; it has not crashed, but closure's and
  the ECO stage's crashed that way.
* Below the sustained input rate the latency is bounded by `3P + 600` cycles,
  which reaches 900 at one spectrum in 100 cycles; the bench measured 843
  cycles at 100 and 927 at 128, so it passes 900 near one in 119 (the
  interface specification, Rates and latency). The four-sample pass makes this
  wait unavoidable inside the tile, and it is listed for the top level.
* `make proofs` can leave survivor 10 undecided at its 20-minute limit on a
  loaded machine; it took 37 to 112 s otherwise.
* The reset runs with late-settling synchronizers run on two seeds in the
  bench, since the bench holds at most twelve runs.
* In release 1.0, sign-off's clock skew figure is 0.930 ns at ss and the
  project's clock-path slew check leaves 37 ps at ss on
  `clkbuf_leaf_fix_231/A`; the ECO revision cannot change the frozen tree.
  Run D brings them to 0.383 ns and 0.381 ns and signs off, but is not a
  release.

## Using it

Tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
SymbiYosys with Z3 and ABC for `make proofs`, KLayout's Python module
(`$PYTHON_EXE`), the sky130A PDK in `$PDK_ROOT`, the OpenROAD flow scripts'
sky130hd platform in `$FLOW_HOME` (read at run time only), and the machine's
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS from it
is sign-off.

| command | what it does |
|---|---|
| `make check` | the test command: bench, coverage and mutants through `signoff`, the flow to placement, `signoff --early` on the placed database, and the floorplan check with its deliberate fault |
| `make place` | synthesis, scan flops, floorplan, power grid and placement into `build/dedisp/` |
| `make route` | clock tree, scan stitching, the tree balanced again on the global router's wires (`make balance`), global route with antenna repair, detailed route |
| `make gds` | four rounds of closure on extracted parasitics, then the GDS with the kit's layouts |
| `make handoff` | the base's abstract LEF, netlists, SPEF and a Liberty model for each corner, and the SDC of each mode |
| `make eco` | the ECO revision on a copy of the routed base, in `build/dedisp_eco/`: pin move and repair, then one closure round with the clock frozen |
| `make eco_trial` | the base timed at the revision's budgets with the pins moved and nothing repaired |
| `make eco_handoff`, `make eco_changes` | the revision's hand-off views, and `eco/changed_instances.csv` (generated, with its generator `eco/changed_instances.py`) |
| `make signoff` | everything above for both revisions, then `signoff run` in full on `signoff/dedisp.toml` and `signoff/dedisp_eco.toml` side by side, and on both layouts the project's own checks, each with a deliberate fault: the `clk_core` arrival spread and tree slew on sign-off's extraction at ss, scan shift and four-state simulations of the final netlist, clock-path slew at every corner and mode, and the routed floorplan check (pin sides by revision); from a clean build folder it took from 2 h 24 min (record 013, this machine) to 4 h 10 min (release 1.0's README commit on another machine of the same kind, detailed routing 4,431 s against 2,056 s, same verdicts and figures), and it is not part of the test command |
| `TREE_DB=build/dedisp/cts/dedisp.odb openroad -no_init -no_splash -exit flow/tree_power.tcl` | the tree cells' power and the worst clock-pin slew at tt on placement estimates, for comparing trees of one placement (an estimate, not a check, and not sign-off's power) |
| `make proofs` | equivalence proofs of the four surviving mutants (SymbiYosys); `make proofs_fault` runs them on deliberate faults and must fail |

`build/` may be a link to a folder elsewhere. A stage runs again only when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, SRAM behavioural models and the synchronizer settling package |
| `constraints/` | the SDC of both modes and both revisions |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one a stage, the project's own checks and the sign-off driver |
| `eco/` | the ECO revision's scripts, make stages and changed-instance list |
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the revision's own limits |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | run table, run records, sign-off record, layout pictures |
| `tests/` | gate-level benches, the mutant proofs and their cases, and the deliberate faults for the project's own checks |
