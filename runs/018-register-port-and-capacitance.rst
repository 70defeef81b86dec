Register port mend, layer check and closure's capacitance stage
===============================================================

Run U1 is a clean clone of commit ``8ca0105`` with an empty build folder and
the locked limits beside it, at 8 threads for the flow stages. It ran ``make
groute``, then ``SIGNOFF_ARGS=--record make signoff``, whose sign-off failed
both layouts on one pin (below). The clone was then moved on to ``c72dafa``,
which adds closure's capacitance stage, and ``SIGNOFF_ARGS=--record make
signoff`` ran again in the same build folder. Between the two commits the
bench, the test command's own checks and the last closure stage changed; every
stage before the fourth closure round kept its inputs, so make ran only that
round, the new stage and what follows them.

Cause
-----

``read_data_hold`` in ``dd_cfg_port`` crosses from ``clk_core`` to
``clk_cfg`` held, and ``clk_cfg`` samples it into ``cfg_rdata`` at the edge at
which the acknowledge holds. The core reset cleared it asynchronously, while
the port sees that reset only two ``clk_cfg`` flops later. A core reset that
asserted a few nanoseconds before that edge therefore cleared the word while
it was sampled. Each bit of the crossing is bounded only as a group, by one
``clk_core`` period, so the bits could clear at different times, and a flop
could go metastable. The held request fields (``held_we``, ``held_addr``,
``held_wdata``) had the same hazard in the other direction against
``rst_cfg_n``, although the core's guard then drops the access.

Every held field is loaded before the toggle that announces it, so none needs
a reset. Commit ``197e30b`` takes the asynchronous reset off all four, and
the interface specification states that an acknowledge that reaches the port
before it sees a core reset carries the access's read data.

Tests
-----

The bench's ``resets`` test now sweeps a core reset over an ID read, at every
``clk_cfg`` edge of the access and three offsets within the cycle. An
acknowledge at or before the second edge after the assertion (the third with
late settling) must carry the ID value, one after the release must carry 0,
and at least one acknowledge must land on each of the first two edges. On the
port before its mend it failed::

    BENCH FAIL resets: ID read acknowledged at clk_cfg edge 2 after a core reset gave 00000000, expected dd150118 (cycle 47766, time 636869466)

and after it, for seed 9 with late settling::

    ID read under a core reset: acknowledged 20 times before it, 3 at the first clk_cfg edge after it, 3 at the second, 2 at the third, 17 after it with read data 0

``flow/check_crossings.py`` reads the RTL of each revision as synthesis does,
gives every register its clock, lists each crossing between the clocks, and
fails on a held source that its own domain's reset clears. On the port before
its mend::

    FAIL  held_reset: u_cfg.held_addr (clk_cfg) is cleared asynchronously by rst_cfg_n and crosses held to u_cfg.core_addr
    FAIL  held_reset: u_cfg.held_wdata (clk_cfg) is cleared asynchronously by rst_cfg_n and crosses held to u_cfg.core_wdata
    FAIL  held_reset: u_cfg.held_we (clk_cfg) is cleared asynchronously by rst_cfg_n and crosses held to u_cfg.core_we
    FAIL  held_reset: u_cfg.read_data_hold (clk_core) is cleared asynchronously by rst_core_n and crosses held to u_cfg.cfg_rdata

and on both revisions after it::

    pass  crossings: 8 crossings, 4 held and 4 through synchronizers
    pass  held_reset: none of the 4 held sources is cleared by its own domain's reset

The test command runs it on both revisions and on a copy with the reset of
``read_data_hold`` put back (``tests/faults/held_reset.patch``), on which it
must fail.

The floorplan check's routing-layer test ran only when a variable was set
that nothing set, and then compared the variable with a string. It is
replaced by ``flow/check_layers.tcl``, which reads every layer range that the
flow and ECO scripts pass to the router (11 settings in ``flow`` and ``eco``)
and must reject a copy in which global routing takes signals to met5::

    FAIL  routing_layers: build/checks/signal_met5/flow/groute.tcl:9 signal met1-met5, clock met3-met4

The test command on ``2a9f8da`` in a clean clone with an empty home folder
passed 13 steps in 22 min at 4 threads, beside this run's first stages.

Layout
------

The mend changes the synthesized netlist: the 57 held flops (the write
enable, 8 address bits, the 16 write-data bits in use and 32 read-data bits)
become flops with an enable and no reset (``edfxtp``), and the netlist has
149 cells fewer than release 1.1's 46,282. So the base is laid out anew from
synthesis on the flow of release 1.1 with the spare stage and closure's hold repair from its third round
(record 017), and the ECO revision is rebuilt on it by its own script. An
ECO on release 1.1's routed base would have swapped 57 flops and the logic
before them for cells of other footprints on a base without spares, and would
have left the flow that make runs building another layout than the one signed
off.

Stage times at 8 threads, alone on the machine but for the test command's
run at 4 threads in the first 22 minutes: synthesis 52 s, placement 450 s,
spares 5 s, tree 159 s, stitch 51 s, balance 562 s, global route 577 s,
detailed route 2,571 s, and closure 1,234, 1,101 and 693 s with 44 to 50 s of
extraction before each. In the second ``make signoff``: the fourth closure
round 283 s, the capacitance stage 350 s, GDS 9 s, hand-off views 230 s, the
ECO revision 451 s, its closure round 308 s and its views 217 s, and sign-off
with the own steps 41 min; that invocation took 1 h 16 min.

The balance stage put in 121, 48 and 18 delay cells. Its second and third
rounds read the latest sink 0.63 and 0.58 ns later than the first, at a read
register of partial bank 1, and the north-west group's driver at 4.431 and
4.384 ns against 3.770 ns in the first round and 3.741 ns at the global-route
stage. Each round routes the design anew, and the cause of the change in that
leg was not traced. At global route the arrival spread
read 0.531 ns and setup at ss -0.015 ns before repair. The stage's antenna
repair then put in 3,476 diodes over five iterations, one net left, and its
timing summary after them read -0.817 ns at ss, on the reset tree behind
``rst_core_n`` (a net of 0.80 pF with diodes, 2.56 ns of slew at its far
buffer) and on two select paths into fine lanes 1 and 8. Closure repairs
those slews on the routed extraction, so detailed routing was started: it
ended with 0 violations and 0 antenna violations.

Closure's first round read setup at ss -1.842 ns before its work, split 46
nets and took 332 diodes off them; the second round read +0.067 ns at ss and
+0.044 ns of hold at ff before its work, the third +0.070 and +0.058 ns, and
the last +0.069 and +0.080 ns, with no cell changed. Its balance put in 45,
20 and 2 delay cells. On the project's own extraction the arrival step's
script read a spread of 0.406 ns and a tree slew of 0.425 ns after the
first round and 0.355 and 0.430 ns after the second.

Hold buffers: the tree stage inserted 71, stitching 3, global route 6 and
closure's third round 27 (107, against run T1's 89 and release 1.1's 139);
86 stand in the final netlist.

First sign-off
--------------

The first ``make signoff`` built the ECO revision on this base (68 of
67,777 placed cells resized, 0.100%) and ran sign-off on both. Both failed one
check, and it was stopped by hand once every other check of sign-off had
passed on both, before the project's own steps::

    FAIL  electrical   17 of 19 items passed, 238 s
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_history/g_bank[0].u_ram/u_macro/dout1[14] 28.19 fF (at most 27.56)

The net runs about 700 um from the history SRAM's read port to a
``clkbuf_4`` that global route's repair had put near the port registers, and
carries twelve antenna diodes at that end, which global route's antenna
repair had put in for the buffer's gate. The project's own timer read the same
load on closure's extraction (28.2 fF against a limit of 27.6 fF), but closure
takes its misses from ``report_check_types -violators``, which does not list
that pin; the same report without ``-violators`` gives it as the worst.
Closure therefore never split the net, although its rule for a net whose
driver is a macro is to split it.

The fourth round is now ``close_4``, and the last stage
(``flow/capacitance.tcl``) reads the worst pin without ``-violators``,
buffers its net beside the driver until the worst pin is 3% inside its limit,
and routes only the nets of the new buffers and their neighbours. On U1 it
ran in 350 s::

    u_history/g_bank[0].u_ram/u_macro/dout1[14]          28.19 fF of   27.56 fF, 13 loads behind close_capacitance_buffer_1
    worst pin now u_history/g_bank[2].u_ram/u_macro/dout1[22], 24.88 fF of 27.56 fF, wires of the new nets not yet extracted

with 11 nets routed again and none over the antenna rules. ``close_4``
ran the old last round again on the same inputs, changed no cell, and wrote a
DEF identical to the third round's.

The ECO revision was rebuilt on this base by its own script: 68 of 67,778
placed cells resized (0.100%, 37 of them also moved by legalization), none
added, moved or removed, and 5 of 1,753 clock nets with other wires than the
base's.

Sign-off
--------

``flow/signoff.sh all`` ran sign-off on both layouts side by side at 7
threads each, then the project's own steps::

    SIGNOFF PASS dedisp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    base: 10 passed, 0 failed
    SIGNOFF PASS dedisp_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco: 11 passed, 0 failed
    peak memory in use: 35.2 GB of 47.2 GB

``signoff run --release`` then ran on both layouts, each in a folder of its
own, side by side::

    SIGNOFF PASS dedisp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dedisp_eco: 31 passed; not applicable: rebuilt, levels, faults

The arrival step on sign-off's slow-corner extraction::

    register and sram clock pins: 7165, earliest 5.891 ns at g_stage1[0].u_lane/accumulator[10]$_DFF_P_/CLK, mean 6.058 ns, latest 6.248 ns at g_fine[14].u_lane/selected[6]$_DFF_P_/CLK
    worst slew on the clk_core tree 0.430 ns at clkbuf_route_2_40/A, 0 pins over 0.450 ns

=====================================  ===========================  ===========================
figure (base, sign-off at ss)          release 1.1 (016 S3)         U1
=====================================  ===========================  ===========================
synthesized cells                      46,282                       46,133
placed instances, spare cells          67,112, 0                    67,778, 640
cell area                              634,321 um2                  645,448 um2
setup at ss, hold at ff                +0.790, +0.083 ns            +0.102, +0.079 ns
arrival spread at ss (own step)        0.352 ns                     0.357 ns
worst tree slew at ss (own step)       0.375 ns                     0.430 ns
sign-off's clock skew figure           0.336 ns                     0.340 ns
port registers from the mean           0.174 ns                     0.143 ns
latency at ss / tt / ff                5.339 / 2.993 / 1.987 ns     5.769 / 3.231 / 2.146 ns
clock-pin slew at tt                   113.9 ps                     130.9 ps
clock power, total power               25.18, 173.68 mW             25.63, 176.08 mW
static IR drop                         0.05%                        0.05%
hold buffers inserted                  139                          107
=====================================  ===========================  ===========================

The worst setup path at ss runs from ``u_seq/select_phase[1]`` to
``g_fine[11].u_lane/selected[2]`` (+0.102 ns), the path group that global route
had already read as the worst; the worst hold path at ff runs from
``cfg_wdata[4]`` into ``u_cfg/held_wdata[4]`` (+0.079 ns), now a flop without
reset. Why setup fell from +0.790 ns and the latency rose by 0.43 ns against
release 1.1, whose synthesized netlist differs only in the 57 held flops and
the logic before them, and whose placed one also in the spare cells, was not
traced.

Not run
-------

The metal-only change of revision 2 on these layouts; a trace of the setup
and latency changes; a second clean-checkout run of ``c72dafa`` from an empty
build folder, which would show the two-step run's layouts unchanged.
