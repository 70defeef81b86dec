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

Base (left) and ECO revision (right), routed (record 018, run U1); the ECO's output pins sit at the
north-east corner of the north edge.

## Targets and results

Figures come from record 018, run U1: a clean clone of commit `8ca0105`,
moved on to commit `c72dafa` before closure's last stage, in which `make`
rebuilt both revisions from the RTL and `SIGNOFF_ARGS=--record make signoff`
ran sign-off and the project's own checks on both (sign-off figures in
`runs/signoff.csv`). Every stage input of `8ca0105` that the run used before
that stage is the same at `c72dafa`, so a clean checkout of `c72dafa` builds
these layouts (record 018 gives the two steps). Timing is sign-off's own,
with its extraction at every corner and in both modes.
Both revisions are **signed off**: `signoff run` in `make signoff` ended in
SIGNOFF PASS for `dedisp` (29 checks passed) and for `dedisp_eco` (30), with
no item pending, and every one of the project's own checks passed on both
layouts (10 and 11 steps). `signoff run --release` passed on both layouts,
each in a folder of its own (30 and 31 checks).

Release 1.1 stays commit `60197a1` (record 016, tag `v1.1`) and release 1.0
commit `e127cfd` (record 013, tag `v1.0`); from a clean checkout of either one
`make signoff` builds it as recorded. Their figures are in the tables below.

| target | specification | base (018 U1) | ECO revision (018 U1) |
|---|---|---|---|
| clk_core 75 MHz, setup at ss_100C_1v60 | met, both modes | +0.102 ns func, +11.20 ns shift | +0.102 ns func, +11.20 ns shift |
| hold at ff_n40C_1v95 (and tt, ss) | met, both modes | +0.079 ns (tt +0.116, ss +0.247) | +0.079 ns (tt +0.116, ss +0.247) |
| clk_cfg 25 MHz, asynchronous | timed, crossings listed | crossings pass | crossings pass |
| uncertainty | 400 ps setup, 50 ps hold | in the SDC, sdc check passes | same |
| modes | functional and scan shift at 25 MHz | both timed, both pass | both timed, both pass |
| full scan, clock gates on idle lanes | every register scanned | 7,221 of 7,221 flops (96 of them spare) on 9 chains, 32 lane gates; shift simulation passes | same chains; shift simulation passes |
| spectrum input | 5.3 ns west (ECO 6.7 ns) | met at 5.3 ns | met at 6.7 ns |
| DM output | 5.3 ns east (ECO 7.1 ns north) | met at 5.3 ns, east edge | met at 7.1 ns on the north edge |
| register port, south | 18 ns in and out on clk_cfg | met | met |
| port registers | within 500 ps of the mean arrival | 0.143 ns at ss | 0.144 ns at ss |
| outline | 1.6:1 at 48%, die at most 5,330,000 um2 | die 2920.08 x 1822.40 um, 5,321,554 um2 (1.602:1), 53.4% routed | same outline |
| layers | signals met1 to met4, grid met4 and met5 | no signal on met5 | no signal on met5 |
| ECO change | at most 2% of instances added, resized or moved; tree frozen | | 68 of 67,778 instances resized (0.100%; sign-off's goal, which counts the 37 also moved twice, reads 0.155%), none added or removed; frozen check passes, 5 of 1,753 clock nets rewired by the router |
| static IR drop | 3% per rail | 0.05% (0.9 mV) | 0.05% (0.9 mV) |
| throughput | at most 64 cycles a spectrum | 64.0 (bench `test=workload`) | same RTL |
| latency at the sustained rate | at most 900 cycles | 735 (774 after a stall) | same RTL |
| latency at one spectrum in 128 cycles | 900 (stated bound 3P + 600) | 927, open for the top level | same RTL |
| cells | about 38,000 (FINE_LANES 24 to 40) | 46,133 synthesized at 24 lanes, 67,778 placed (640 spare) | 67,778 placed |
| clock tree | (no limit) | latency 5.769 ns ss / 3.231 tt / 2.146 ff | frozen |
| clock arrival (own check) | spread at most 0.45 ns, tree slew at most 0.45 ns at ss | spread 0.357 ns, tree slew 0.430 ns | spread 0.358 ns, tree slew 0.430 ns |
| clock-pin slew | 150 ps at tt (sign-off) | 130.9 ps | 130.9 ps |
| slew, capacitance | 0.5 ns, Liberty limits | met, worst 0.450 ns at ss (SRAM `addr0[2]`), 24.9 fF of 27.56 (SRAM `dout1[22]`) | same |
| clock-path slew (own check) | 0.5 ns at every corner and mode | 0.430 ns at ss (an antenna diode on a tree net) | 0.430 ns at ss |
| DRC, LVS, antennas | clean | clean | clean |
| power | (no limit) | 176.1 mW over the workload run, 25.6 mW clock | 176.2 mW, 25.6 mW clock |
| coverage | 90% lines and branches | 99.7% and 99.6% | same RTL |
| mutants | 26 of 30, 14 of 20 control | 27 of 30 (90%), 19 of 20 control (95%); the 4 survivors proved equivalent at their units by `make proofs` (6 of 6 in 26 s on `c72dafa`) | same RTL |

SRAM paths rest on the macros' typical-only Liberty, so their timing, power
and IR drop are estimates, as sign-off notes. The antenna and electrical
results on the SRAM pins rest on the run-time SRAM views' assumed antenna
areas and removed 0.04 ns limit (the plan, SRAM views), and are estimates too.

## Since release 1.1: spare cells and the register port's mend

Run U1 (record 018) lays both revisions out anew on the flow of release 1.1
with four changes:

* The register port's held crossings have no reset. The core reset cleared
  `read_data_hold` while `clk_cfg` could still sample it, so a read whose
  acknowledge reached the port at the first or second `clk_cfg` edge after
  `rst_core_n` fell returned a word of cleared and uncleared bits (0 in
  simulation); the held request fields had the same hazard against
  `rst_cfg_n`. The bench now sweeps a core reset over an ID read and failed on
  the old RTL, and the test command's crossing check fails a held source that
  its sending domain's reset clears, on both revisions (the interface
  specification, Resets; record 018).
* Spare cells: a make stage after placement puts 32 sets of 20 cells (640,
  0.94% of 67,778 instances) within 150 um of each control unit and over the
  logic by cell area, tied off and dont_touch, their flops on ungated leaves
  and on the scan chains (the plan, Spare cells; picture below, spares in red).
* Closure repairs hold from its third round on, after the first two balances,
  which had made hold repair pad paths against leaves that those balances
  left early (record 017).
* Closure ends with a stage that buffers nets near their driver's capacitance
  limit: the rounds' own report of misses left out an SRAM output pin at
  28.19 fF of 27.56, on which sign-off failed U1's first layouts (record 018).

| figure (base at ss unless given) | release 1.1 (016 S3) | U1 (018) |
|---|---|---|
| sign-off, base and ECO revision | PASS, PASS | PASS, PASS |
| synthesized cells, placed instances, spare cells | 46,282, 67,112, 0 | 46,133, 67,778, 640 |
| cell area, utilization routed | 634,321 um2, 53.2% | 645,448 um2, 53.4% |
| setup at ss, hold at ff | +0.790, +0.083 ns | +0.102, +0.079 ns |
| delay cells of the balance stage's rounds, of closure's | 73, 29, 14; 119, 45, 5 | 121, 48, 18; 45, 20, 2 |
| latency at ss / tt / ff | 5.339 / 2.993 / 1.987 ns | 5.769 / 3.231 / 2.146 ns |
| arrival spread, worst tree slew (own step, bound 0.45 ns each) | 0.352, 0.375 ns | 0.357, 0.430 ns |
| sign-off's clock skew figure, port registers | 0.336, 0.174 ns | 0.340, 0.143 ns |
| clock-pin slew at tt | 113.9 ps | 130.9 ps |
| hold buffers inserted | 139 | 107 (86 in the final netlist) |
| clock power, total power | 25.18, 173.68 mW | 25.63, 176.08 mW |
| ECO revision's changed share | 62 of 67,112 (0.092%) | 68 of 67,778 (0.100%) |

Setup at ss fell to +0.102 ns, on the paths from the sequencer's
`select_phase` into the fine lanes' select registers (about 30 cells), which
global route had already read as the worst, and the latency rose by 0.43 ns.
Neither cause was traced. Hold at ff, +0.079 ns on `cfg_wdata[4]` into
`held_wdata[4]`, is under 1 ps below closure's aim of 0.08 ns, which closure's
own extraction read as met.

<img src="runs/spares.png" alt="routed base of run U1 with the spare sets in red" width="600">

Revision 2 (two STATUS flags and ID revision 0x02, the interface
specification, Revision 2) stays a patch of RTL, model and bench in `eco/rev2`,
whose bench, coverage and mutants the test command runs on its patched copy
through `signoff/dedisp_meco.toml`. Its metal-only change of both layouts
(`eco/meco.tcl`, `make meco`, and the full sign-off of
`signoff/dedisp_meco.toml` and `signoff/dedisp_eco_meco.toml`) is outside
`make signoff` and the test command. It last ran at commit `9a3b18f` on run
T1's layouts (record 017): sign-off's frozen, equiv and rtl checks passed with
via4 and met5 held, and 7 nets broke the slew limit; it has not run on U1's
layouts.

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
register on every accepted beat. Since then `rtl/dd_sync.sv` changed by a
simulation-only option (`DD_SYNC_JITTER`) under which the synchronizer's first
stage settles a cycle late at random, with a byte-identical netlist, and
commit `197e30b` took the asynchronous reset off the register port's held
crossings, for a bench case that fails without it (above). Later RTL changes
need a reason from a report, a review or a failing test. The routed base
measures (record 018):

| figure | value |
|---|---|
| standard-cell area (taps, tree and repair buffers, fill aside) | 645,448 um2 (634,321 in release 1.1, 634,512 in release 1.0) |
| macro area | 2,091,717 um2 |
| core | 2899.84 x 1800.64 um, 5,221,568 um2 |
| die | 2920.08 x 1822.40 um, 5,321,554 um2, within the locked 5,330,000 um2 |
| utilization, (cells + taps + macros) / core | 53.4% |

## What is closed and what is open

Closed: the specification, the reference model and the testbench (twelve
runs, every beat checked, the wind-down sweep covering every offset for any
seed, and the reset runs with synchronizers that settle late at random), RTL
of every unit at full size with 24 fine lanes, coverage and mutant bars in the
test command with every surviving mutant proved equivalent at its unit by
`make proofs`, the constraints of both modes and both revisions, and the flow
from synthesis to GDS and the hand-off views for both revisions. The base of
run U1 is signed off at its budgets and its ECO revision at its own, each with
every check of `signoff run` and `signoff run --release`, and the project's arrival step,
scan shift and four-state simulations, clock-path slew check at every corner
and mode and routed floorplan check with the spare checks pass on both
layouts, each catching its deliberate fault (record 018).

Release 1.1 is commit `60197a1` (record 016, run S3, tag `v1.1`): one `make
signoff` from a clean checkout of it built both revisions, and with its
sign-off step run once more on the same build signed both off with every own
step passing. It closed release 1.0's open points in the clock tree: the
arrival spread at ss 0.352 ns against 0.977 ns, sign-off's clock skew figure
0.336 ns against 0.930 ns, and the worst clock-path slew 0.375 ns against
0.463 ns (record 016).

Closed since release 1.1 (records 017 and 018): the spare plan and its stage,
with the floorplan check of each unit's sets and its deliberate fault in the
test command; revision 2's specification, RTL, model and bench as patches,
with its bench, coverage and mutants in the test command; closure's hold
buffers traced to their paths and hold repaired only after the first two
balances; `make proofs` deciding under load (ABC's wall-clock schedule turned
off; 6 of 6 in 26 s on `c72dafa` beside two sign-off runs); the register
port's held crossings without reset, with the bench case and the crossing
check that fail without it; a check of the router's layer settings that fails
on a script that routes signals on met5; closure's last stage for nets near
their driver's capacitance limit; and the interface specification's reset and
run rules stated as the design behaves. `make signoff` runs the two sign-off
runs side by side, and in U1 the memory in use peaked at 35.2 GB of the
machine's 47.2 GB.

Open:

* Setup at ss is +0.102 ns, against +0.790 ns in release 1.1, on the paths
  from the sequencer's `select_phase` into the fine lanes' select registers,
  and the tree's latency is 0.43 ns longer; neither cause was traced
  (record 018).
* Hold at ff is +0.079 ns, under 1 ps below closure's aim of 0.08 ns (met on
  closure's own extraction).
* The worst tree slew, 0.430 ns, leaves 20 ps of the arrival step's 0.45 ns
  bound. The tree stage splits slow clock nets on placement estimates, and
  run T1 missed the bound (0.460 ns) on a clock net that routed at three times
  its length (record 017); no margin for the routed wire has been added.
* Closure's rounds take their slew and capacitance misses from
  `report_check_types -violators`, which missed one SRAM pin over its
  capacitance limit in U1; the last stage reads the worst pin without it, but
  the rounds still use the report as before.
* Global route's antenna repair put in 3,476 diodes in U1 (twelve on the SRAM
  net above), and closure's split nets shed 332 of them; the cause of the
  count was not traced.
* Revision 2 as a metal-only change: not run on U1's layouts and not signed
  off. On T1 (record 017) it broke the slew limit on 7 nets, which need a spare
  set at each end of a row-B gap, sets beside `dd_regs`' read-data drivers and
  stronger final gates in the patch.
* Revision 2's bench cannot tell a clear that wins over a set in the same
  cycle from the specified set that wins: the one case that differs, a stall
  that ends in the cycle before the clear, cannot be placed from the pins.
* Hold buffers: U1 inserted 107 (71 at the tree stage), against release 1.1's
  139 and release 1.0's 114.
* Closure's single call of `repair_antennas` stopped the session (signal 11)
  in the second base round of every clean run of record 016 on the same
  nets; the round then runs again without it. The global-route stage's own
  antenna repair still runs several iterations in one session; it has not
  crashed.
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
| `make check` | the test command: the clock-crossing check of both revisions (no held crossing cleared by its sending domain's reset) and the check of the router's layer settings, each with its deliberate fault; bench, coverage and mutants through `signoff` for revision 1 and for revision 2's patched copy; the flow to placement and the spare sets, `signoff --early` on the placed database, and the floorplan and spare checks with their deliberate faults |
| `make place` | synthesis, scan flops, floorplan, power grid and placement into `build/dedisp/` |
| `make spares` | the spare sets on the placed base, with each set's reach from its unit in `spares.rpt`; `make spares_picture` draws the final base with them marked |
| `make route` | clock tree, scan stitching, the tree balanced again on the global router's wires (`make balance`), global route with antenna repair, detailed route |
| `make gds` | four rounds of closure on extracted parasitics and a last stage that buffers nets near their driver's capacitance limit, then the GDS with the kit's layouts |
| `make handoff` | the base's abstract LEF, netlists, SPEF and a Liberty model for each corner, and the SDC of each mode |
| `make eco` | the ECO revision on a copy of the routed base, in `build/dedisp_eco/`: pin move and repair, then one closure round with the clock frozen |
| `make eco_trial` | the base timed at the revision's budgets with the pins moved and nothing repaired |
| `make eco_handoff`, `make eco_changes` | the revision's hand-off views, and `eco/changed_instances.csv` (generated, with its generator `eco/changed_instances.py`) |
| `make signoff` | everything above for both revisions, then `signoff run` in full on `signoff/dedisp.toml` and `signoff/dedisp_eco.toml` side by side, and on both layouts the project's own checks with their deliberate faults: the `clk_core` arrival spread and tree slew on sign-off's extraction at ss, scan shift and four-state simulations of the final netlist, clock-path slew at every corner and mode, and the routed floorplan check (pin sides by revision); it samples the memory in use into `build/checks/memory.txt`; from a clean build folder it took from 2 h 24 min (record 013) to 4 h 26 min (record 016, run S3, beside another build for its first 2 h 45 min), and it is not part of the test command |
| `TREE_DB=build/dedisp/cts/dedisp.odb openroad -no_init -no_splash -exit flow/tree_power.tcl` | the tree cells' power and the worst clock-pin slew at tt on placement estimates, for comparing trees of one placement (an estimate, not a check, and not sign-off's power) |
| `make rev2`, `make rev2_synth` | revision 2's sources (the patches of `eco/rev2` on a copy) and its netlist, in `build/rev2/` |
| `make meco_dry`, `make meco` | the mapping of revision 2 onto the placed base's spares alone, and the metal-only change of both layouts into `build/dedisp_meco/` and `build/dedisp_eco_meco/`; outside `make signoff` and the test command, last run at commit `9a3b18f` on run T1's layouts (record 017), and `flow/signoff.sh meco` or `eco_meco` signs such a layout off |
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
