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

Base (left) and ECO revision (right), routed, release 1.1 (record 016, run S3); the ECO's output pins sit at the
north-east corner of the north edge.

## Targets and results

Figures come from record 016, run S3, **release 1.1**: one `SIGNOFF_ARGS=--record
make signoff` from a clean checkout of commit `60197a1`, which rebuilt both
revisions from the RTL and ran sign-off and the project's own checks on both
(sign-off figures in `runs/signoff.csv`), and `signoff run --release` on both
layouts. The ECO revision's sign-off in that `make signoff` was ended by the
kernel's out-of-memory killer, when a third sign-off run (the base's
`--release` run) was started beside it; `make signoff` was run once more on
the same build folder, in which no stage was redone and both revisions were
signed off again (record 016). Timing is sign-off's own, with its extraction
at every corner and in both modes.
Both revisions are **signed off**: `signoff run` in `make signoff` ended in
SIGNOFF PASS for `dedisp` (29 checks passed) and for `dedisp_eco` (30), with
no item pending, every one of the project's own checks passed on both
layouts (10 and 11 steps), and `signoff run --release` passed on both (30 and
31 checks).

Release 1.0 stays commit `e127cfd` (record 013, tag `v1.0`), from whose clean
checkout one `make signoff` builds it as recorded; its figures are in the
before-and-after table below.

| target | specification | base, release 1.1 (016 S3) | ECO revision, release 1.1 (016 S3) |
|---|---|---|---|
| clk_core 75 MHz, setup at ss_100C_1v60 | met, both modes | +0.790 ns func, +11.32 ns shift | +0.790 ns func, +11.32 ns shift |
| hold at ff_n40C_1v95 (and tt, ss) | met, both modes | +0.083 ns (tt +0.132, ss +0.261) | +0.083 ns (tt +0.132, ss +0.261) |
| clk_cfg 25 MHz, asynchronous | timed, crossings listed | crossings pass | crossings pass |
| uncertainty | 400 ps setup, 50 ps hold | in the SDC, sdc check passes | same |
| modes | functional and scan shift at 25 MHz | both timed, both pass | both timed, both pass |
| full scan, clock gates on idle lanes | every register scanned | 7,125 of 7,125 flops on 9 chains, 32 lane gates; shift simulation passes | same chains; shift simulation passes |
| spectrum input | 5.3 ns west (ECO 6.7 ns) | met at 5.3 ns | met at 6.7 ns |
| DM output | 5.3 ns east (ECO 7.1 ns north) | met at 5.3 ns, east edge | met at 7.1 ns on the north edge |
| register port, south | 18 ns in and out on clk_cfg | met | met |
| port registers | within 500 ps of the mean arrival | 0.174 ns at ss | 0.174 ns at ss |
| outline | 1.6:1 at 48%, die at most 5,330,000 um2 | die 2915.94 x 1825.12 um, 5,321,940 um2 (1.598:1), 48.0% at the floorplan, 53.2% routed | same outline |
| layers | signals met1 to met4, grid met4 and met5 | no signal on met5 | no signal on met5 |
| ECO change | at most 2% of instances added, resized or moved; tree frozen | | 62 of 67,112 instances resized (0.092%; sign-off's goal, which counts the 45 also moved twice, reads 0.159%), none added or removed; frozen check passes, 2 of 1,767 clock nets rewired by the router |
| static IR drop | 3% per rail | 0.05% (0.9 mV) | 0.05% (0.9 mV) |
| throughput | at most 64 cycles a spectrum | 64.0 (bench `test=workload`) | same RTL |
| latency at the sustained rate | at most 900 cycles | 735 (774 after a stall) | same RTL |
| latency at one spectrum in 128 cycles | 900 (stated bound 3P + 600) | 927, open for the top level | same RTL |
| cells | about 38,000 (FINE_LANES 24 to 40) | 46,282 synthesized at 24 lanes, 67,112 placed | 67,112 placed |
| clock tree | (no limit) | 1,066 clock buffers, 657 delay cells, 32 lane gates, latency 5.339 ns ss / 2.993 tt / 1.987 ff | frozen |
| clock arrival (own check) | spread at most 0.45 ns, tree slew at most 0.45 ns at ss | spread 0.352 ns, tree slew 0.375 ns | spread 0.352 ns, tree slew 0.375 ns |
| clock-pin slew | 150 ps at tt (sign-off) | 113.9 ps | 113.9 ps |
| slew, capacitance | 0.5 ns, Liberty limits | met, worst 0.445 ns at ss (SRAM `addr0[5]`), 20.8 fF of 27.56 | met, worst 0.445 ns at ss (SRAM `addr0[5]`), 20.8 fF of 27.56 |
| clock-path slew (own check) | 0.5 ns at every corner and mode | 0.375 ns at ss (`clkbuf_1_0_0_clk_core_north_east_regs/A`) | 0.375 ns at ss (`clkbuf_1_0_0_clk_core_north_east_regs/A`) |
| DRC, LVS, antennas | clean | clean | clean |
| power | (no limit) | 173.7 mW over the workload run, 25.2 mW clock | 173.8 mW, 25.2 mW clock |
| coverage | 90% lines and branches | 99.7% and 99.6% | same RTL |
| mutants | 26 of 30, 14 of 20 control | 27 of 30 (90%), 19 of 20 control (95%); the 4 survivors proved equivalent at their units by `make proofs` in record 013; on `60197a1` one proof was left undecided (open, below) | same RTL |

SRAM paths rest on the macros' typical-only Liberty, so their timing, power
and IR drop are estimates, as sign-off notes. The antenna and electrical
results on the SRAM pins rest on the run-time SRAM views' assumed antenna
areas and removed 0.04 ns limit (the plan, SRAM views), and are estimates too.

## Release 1.2, in progress: spare cells and revision 2

Release 1.2 puts spare cells into the base and takes RTL revision 2 (two
STATUS flags for the top level's time stamps, ID revision 0x02) as a
metal-only change of both signed-off layouts (the plan, Spare cells; the
interface specification, Revision 2). It is not released: the figures below
come from record 017, run T1, a development build on commit `0d5aa88`'s flow
in one working folder, not a clean checkout.

* Spares: a make stage after placement puts 32 sets of 20 cells (640, 0.94%
  of the routed base's 67,839 instances) within 150 um of each control unit
  and over the logic by cell area, tied off and dont_touch, their flops on
  ungated leaves and on the scan chains (picture below, spares in red).
* Revision 2 is a patch of RTL, model and bench in `eco/rev2`, applied by make
  to a copy and synthesized there with the base's script; revision 1's netlist
  is unchanged. Its bench passes, with coverage 99.72% of lines and 99.64% of
  branches and mutants 27 of 30 and 19 of 20, and the test command runs it.
* Closure repairs hold from its third round on, after the first two balances,
  which had made hold repair pad paths against leaves that those balances
  left early: 89 hold buffers in T1 against release 1.1's 139.
* `make proofs` decides under load: the proofs turn off ABC's wall-clock
  schedule (6 of 6 in 28 s at a load average near 10).

| figure (base at ss unless given) | release 1.1 (016 S3) | T1 (017) |
|---|---|---|
| sign-off, base and ECO revision | PASS, PASS | PASS, PASS |
| placed instances, spare cells | 67,112, 0 | 67,839, 640 |
| cell area | 634,321 um2 | 641,594 um2 |
| delay cells of the balance stage's rounds, of closure's | 73, 29, 14; 119, 45, 5 | 147, 35, 23; 157, 2, 0 |
| arrival spread, worst tree slew (own step, bound 0.45 ns each) | 0.352, 0.375 ns | 0.348, **0.460 ns** |
| sign-off's clock skew figure, port registers | 0.336, 0.174 ns | 0.328, 0.151 ns |
| setup at ss, hold at ff | +0.790, +0.083 ns | +0.961, +0.081 ns |
| hold buffers | 139 | 89 |
| clock power, total power | 25.18, 173.68 mW | 25.76, 174.73 mW |
| ECO revision's changed share | 62 of 67,112 | 62 of 67,839 (0.091%) |

<img src="runs/spares.png" alt="routed base of run T1 with the spare sets in red" width="600">

T1's base fails the project's arrival step on the tree slew: one 430-um
clock net above the partial-series SRAMs routed at about three times its
length and reads 0.460 ns at its far loads, which the tree stage had split on
placement estimates (0.18 ns). The fix is a respin from the tree stage, not
yet run. The metal-only change (`make meco`) ran on T1's base: sign-off's
frozen, equiv and rtl checks of `signoff/dedisp_meco.toml` pass on it, with
via4 and met5 held and no cell changed, and 7 nets break the slew limit
(open, below). The four-layout `make signoff` with its measured memory has
not been run.

## Release 1.1: the clock tree rebuilt at its cause

Release 1.0 left sign-off's clock skew figure at 0.930 ns and the project's
clock-path slew check 37 ps inside its bound, and its tree was frozen by the
ECO revision. Release 1.1 respins the base's clock tree with the RTL, the
bench, the port budgets and the outline unchanged, and applies the ECO
revision again by its own script (records 014 to 016; the plan, Clock tree).

* `make signoff` measures the `clk_core` arrival at every register, lane
  gate and SRAM clock pin by class and group on sign-off's own slow-corner
  extraction, fails on a spread over 0.45 ns or a tree slew over 0.45 ns, and
  gives each stretch of the trunk and legs estimated against extracted, with
  the reason the estimate misses. On release 1.0 it reads 0.977 ns and
  0.464 ns and fails, as it must; it fails on its deliberate fault too.
* The cause, from that table: the first stretch of the north-east leg, laid
  straight across P2 in the estimate, routed round the macro at 2.3 times its
  length (0.278 pF against 0.136 pF) and made the north-east group, 4,072 of
  the 7,072 register clock pins, 0.28 ns late.
* The tree runs its trunk and legs on paths clear of the macros, locks its
  drivers where it planned them, gives each macro row's clock pins a tree per
  face, takes `clkbuf_8` leaves (made `clkbuf_16` only where the slow
  corner's clock-pin slew passes 0.17 ns), and is balanced on each leaf's
  earliest and latest sink at the tree stage, on the global router's wires,
  and in the first three closure rounds on the routed extraction, where a
  delay cell may pass the lag by 0.08 ns (records 014 to 016).
* Closure runs a round again without `repair_antennas` when that call stops
  the session, which it did in the second base round of every clean run of
  record 016, and leaves those nets to its antenna sessions.

Before and after, sign-off's figures for the base at ss unless a row says
otherwise, and the project's arrival step:

| figure | release 1.0 (013) | release 1.1 (016 S3) |
|---|---|---|
| `clk_core` clock buffers, delay cells | 1,068, 270 | 1,066, 657 |
| latency at ss / tt / ff | 5.693 / 3.198 / 2.120 ns | 5.339 / 2.993 / 1.987 ns |
| arrival spread at ss, register and SRAM clock pins (target 0.45 ns) | 0.977 ns | 0.352 ns |
| sign-off's clock skew figure | 0.930 ns | 0.336 ns |
| port registers from the mean | 0.332 ns | 0.174 ns |
| hold buffers (target: no more than release 1.0) | 114 | **139** (72 tree stage, 2 global route, 44 and 21 closure) |
| clock power, total power (target: clock power no more than release 1.0) | 25.73, 174.27 mW | 25.18, 173.68 mW |
| setup at ss, hold at ff (target: hold at least 80 ps) | +0.652, +0.081 ns | +0.790, +0.083 ns |
| worst clock-path slew at ss (target 0.45 ns) | 0.463 ns | 0.375 ns |
| ECO revision's changed share | 62 of 66,728 (0.093%) | 62 of 67,112 (0.092%) |

Every target of the tree is met but one: hold repair added 139 buffers
against release 1.0's 114. Most of the rise is closure's: its balance puts
169 delay cells in front of early leaves on the routed extraction, and
paths from the leaves left alone into the raised ones then need hold
buffers (44 and 21 in the first two rounds, against 36 and 15 in run S1,
whose closure balance added 124 cells and ended at 0.459 ns of spread).
Trees of records 014 and 015 that met it (96 and 103) failed the arrival
step from a clean checkout or were not built from one.

The runs before it, for the record:

| figure | run B' (014) | runs C1 = R (015) | run D (015) | run S1 (016) |
|---|---|---|---|---|
| `clk_core` buffers, delay cells | 1,081, 604 | 1,066, 611 | 1,066, 616 | 1,066, 612 |
| latency at ss / tt / ff | 5.324 / 2.989 / 1.990 ns | 5.319 / 2.981 / 1.980 ns | 5.330 / 2.987 / 1.984 ns | 5.310 / 2.977 / 1.977 ns |
| arrival spread at ss (target 0.45 ns) | 0.375 ns | **0.460 ns** | 0.402 ns | **0.459 ns** |
| sign-off's clock skew figure | 0.357 ns | 0.438 ns | 0.383 ns | 0.437 ns |
| port registers from the mean | 0.169 ns | 0.190 ns | 0.185 ns | 0.202 ns |
| hold buffers | 96 | 102 | 103 | 125 |
| clock power, total power | **26.59**, 175.18 mW | 25.03, 173.52 mW | 25.05, 173.53 mW | 25.02, 173.51 mW |
| setup at ss, hold at ff | +0.845, +0.083 ns | +0.864, +0.082 ns | +0.839, +0.082 ns | +0.756, +0.081 ns |
| worst clock-path slew at ss | 0.370 ns | 0.380 ns | 0.381 ns | 0.378 ns |
| sign-off, own steps | PASS, all pass | PASS, arrival step fails | PASS, all pass | PASS, arrival step fails |
| how it was built | resumed at closure | clean checkout `eb1999e` (R), layouts byte-identical to C1 | C1 resumed at closure on `fee713c` | clean checkout `874fb09` |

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
| standard-cell area (taps, tree and repair buffers, fill aside) | 634,321 um2 (release 1.1; 634,512 in release 1.0) |
| macro area | 2,091,717 um2 |
| core | 2895.70 x 1803.36 um, 5,221,990 um2 |
| die | 2915.94 x 1825.12 um, 5,321,940 um2, within the locked 5,330,000 um2 |
| utilization, (cells + taps + macros) / core | 53.2% |

## What is closed and what is open

Closed: the specification, the reference model and the testbench (twelve
runs, every beat checked, the wind-down sweep covering every offset for any
seed, and the reset runs with synchronizers that settle late at random), RTL
of every unit at full size with 24 fine lanes, coverage and mutant bars in the
test command with every surviving mutant proved equivalent at its unit in
release 1.0's record (one proof undecided on `60197a1`, open below), the
constraints of both modes and both revisions, and the flow from synthesis to
GDS and the hand-off views for both revisions. The base is signed off at its
budgets and the ECO revision at its own, each with every check of
`signoff run` and `signoff run --release`, and the project's arrival step,
scan shift and four-state simulations, clock-path slew check at every corner
and mode and routed floorplan check pass on both layouts, each catching its
deliberate fault.

Release 1.1 is commit `60197a1` (record 016, run S3, tag `v1.1`): one `make
signoff` from a clean checkout of it built both revisions, and with its
sign-off step run once more on the same build (above) signed both off with
every own step passing. It closes release 1.0's open points in the clock
tree: the arrival spread at ss is 0.352 ns against 0.977 ns, sign-off's
clock skew figure 0.336 ns against 0.930 ns, and the worst clock-path slew
0.375 ns against 0.463 ns, at lower latency (5.339 ns) and clock power
(25.18 mW) and with hold at ff at +83 ps. Also closed since release 1.0: the
measured cause of its skew (record 014), one statement of the slow-rate
latency in the interface specification that the plan and the integration
notes follow, the time of `make signoff` given as a range, and the runs
table's TNS and overflow columns with rows for records 002 and 005.
On commit `60197a1`, `make proofs_fault` rejected 8 of 8 faults (146 s);
`make proofs` proved 5 of 6 there. Since then the proofs turn off ABC's
wall-clock schedule, and on commit `5f9b939` `make proofs` proved 6 of 6 in
28 s at a load average near 10 and `make proofs_fault` rejected 8 of 8
(record 017).

Closed for release 1.2 so far (record 017, run T1, not a release): the spare
plan and its stage, with the floorplan check of each unit's sets and its
deliberate fault in the test command; revision 2's specification, RTL, model
and bench as patches, with its bench, coverage and mutants in the test
command; closure's hold buffers traced to their paths and repaired at the
cause (89 against 139); the base and the ECO revision rebuilt on the spares
and both ended in SIGNOFF PASS (29 and 30 checks).

Open:

* Release 1.2 is not released. The base of run T1 fails the arrival step's
  tree slew (0.460 ns against 0.45 ns at four pins of one clock net that
  routed at three times its length above the partial-series SRAMs); the tree
  stage must split such nets with a margin for the routed wire, and that
  respin has not been run.
* The metal-only change of revision 2 (`eco/meco.tcl`, `make meco`) was run
  on T1's base only: 86 spare cells and 2 spare diodes, 146 nets with changed
  pins, sign-off's frozen (via4 and met5 held, base layers and clock tree
  unchanged, no cell added, removed, moved or resized), equiv and rtl checks
  pass, and the new paths meet setup and hold at ss and ff. It breaks the
  0.5 ns slew limit on 7 nets (worst 0.82 ns): a stall repeater stretch of
  870 um through a gap of SRAM row B and revision 1's weak read-data drivers
  loaded by far taps need spares that the base does not hold (a set at each
  end of a row-B gap, sets beside `dd_regs`' read-data drivers), and three
  patch nets need stronger final gates (record 017). The same stage on
  T1's ECO revision gives the same figures. Neither metal-only layout is
  signed off, and their changed masks and hand-off views are not yet produced by a whole
  `make signoff`.
* `make signoff` now runs its four sign-off runs two at a time and samples the
  memory in use into `build/checks/memory.txt`; no four-layout run has
  measured it yet.
* Hold buffers: release 1.1 has 139 against release 1.0's 114. Run T1 has 89
  with closure's hold repair moved after its first two balances (record
  017); a clean-checkout release with it is still to come.
* Revision 2's bench cannot tell a clear that wins over a set in the same
  cycle from the specified set that wins: the one case that differs, a stall
  that ends in the cycle before the clear, cannot be placed from the pins.
* The arrival spread of release 1.1 leaves 98 ps of the 0.45 ns bound. The
  balance does not model the load that a delay cell takes off the net above
  it; closure's third balancing round measures it instead (the plan, Clock
  tree).
* Closure's single call of `repair_antennas` stopped the session (signal 11)
  in the second base round of every clean run of record 016 on the same
  nets; the round then runs again without it. The global-route stage's own
  antenna repair (flow/route.tcl) still runs several iterations in one
  session; it has not crashed.
* A sign-off run takes about 10 GB of memory; a third beside two others took
  the machine's 48 GB and the kernel ended one (record 016).
* Below the sustained input rate the latency is bounded by `3P + 600` cycles,
  which reaches 900 at one spectrum in 100 cycles; the bench measured 843
  cycles at 100 and 927 at 128, so it passes 900 near one in 119 (the
  interface specification, Rates and latency). The four-sample pass makes this
  wait unavoidable inside the tile, and it is listed for the top level.
* The reset runs with late-settling synchronizers run on two seeds in the
  bench, since the bench holds at most twelve runs.

## Using it

Tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
SymbiYosys with Z3 and ABC for `make proofs`, KLayout's Python module
(`$PYTHON_EXE`), the sky130A PDK in `$PDK_ROOT`, the OpenROAD flow scripts'
sky130hd platform in `$FLOW_HOME` (read at run time only), and the machine's
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS from it
is sign-off.

| command | what it does |
|---|---|
| `make check` | the test command: bench, coverage and mutants through `signoff` for revision 1 and for revision 2's patched copy, the flow to placement and the spare sets, `signoff --early` on the placed database, and the floorplan and spare checks with their deliberate faults |
| `make place` | synthesis, scan flops, floorplan, power grid and placement into `build/dedisp/` |
| `make spares` | the spare sets on the placed base, with each set's reach from its unit in `spares.rpt`; `make spares_picture` draws the final base with them marked |
| `make route` | clock tree, scan stitching, the tree balanced again on the global router's wires (`make balance`), global route with antenna repair, detailed route |
| `make gds` | four rounds of closure on extracted parasitics, then the GDS with the kit's layouts |
| `make handoff` | the base's abstract LEF, netlists, SPEF and a Liberty model for each corner, and the SDC of each mode |
| `make eco` | the ECO revision on a copy of the routed base, in `build/dedisp_eco/`: pin move and repair, then one closure round with the clock frozen |
| `make eco_trial` | the base timed at the revision's budgets with the pins moved and nothing repaired |
| `make eco_handoff`, `make eco_changes` | the revision's hand-off views, and `eco/changed_instances.csv` (generated, with its generator `eco/changed_instances.py`) |
| `make signoff` | everything above for both revisions and both metal-only changes, then `signoff run` in full on `signoff/dedisp.toml` and `signoff/dedisp_eco.toml` side by side, then on `signoff/dedisp_meco.toml` and `signoff/dedisp_eco_meco.toml` side by side, and on every layout the project's own checks, with their deliberate faults on the first two: the `clk_core` arrival spread and tree slew on sign-off's extraction at ss, scan shift and four-state simulations of the final netlist, clock-path slew at every corner and mode, and the routed floorplan check (pin sides by revision); from a clean build folder it took from 2 h 24 min (record 013) to 4 h 26 min (record 016, run S3, beside another build for its first 2 h 45 min, detailed routing 3,311 s against 2,056 s), and 4 h 10 min for release 1.0's README commit on another machine of the same kind (same verdicts and figures); it needs about 10 GB of memory for each sign-off run (the four-layout schedule is not yet measured), and it is not part of the test command; the times above are of the two-layout releases |
| `TREE_DB=build/dedisp/cts/dedisp.odb openroad -no_init -no_splash -exit flow/tree_power.tcl` | the tree cells' power and the worst clock-pin slew at tt on placement estimates, for comparing trees of one placement (an estimate, not a check, and not sign-off's power) |
| `make rev2`, `make rev2_synth` | revision 2's sources (the patches of `eco/rev2` on a copy) and its netlist, in `build/rev2/` |
| `make meco_dry`, `make meco` | the mapping of revision 2 onto the placed base's spares alone, and the metal-only change of both layouts into `build/dedisp_meco/` and `build/dedisp_eco_meco/` |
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
| `eco/` | the ECO revision's scripts, make stages and changed-instance list; revision 2's patches and the metal-only change |
| `signoff/` | the sign-off configurations of both revisions and of their metal-only changes, the locked limits and the revision's own limits |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | run table, run records, sign-off record, layout pictures |
| `tests/` | gate-level benches, the mutant proofs and their cases, and the deliberate faults for the project's own checks |
