Release 1.0: one make signoff from a clean checkout
===================================================

Run: ``SIGNOFF_ARGS=--record make signoff`` in a fresh clone of commit
e127cfd, with an empty build folder, at 8 threads for the flow stages and
``flow/signoff.sh all`` at 7 threads for each revision side by side. The
locked limits lay beside the clone, so that ``signoff run`` compared them.
This is release 1.0: the commit whose scripts, constraints and RTL built
both revisions, and the one run that made every figure below.

Flow
----

Every stage's database, the GDS of both revisions and every hand-off view
came out byte-identical to those of records 011 and 012 (commit 1574100,
whose scripts for these stages are those of e127cfd), the SPEF files' date
line aside. The flow repeats exactly at 8 threads.

================================  ========  =========================  ========
base stage                        run time  ECO stage                  run time
================================  ========  =========================  ========
synthesis, scan, floorplan, grid  77 s      ``base_rc``                40 s
placement                         547 s     ``eco``                    483 s
clock tree, scan stitching        195 s     ``eco_rc``, ``eco_close``  329 s
global route                      402 s     GDS                        10 s
detailed route                    2,056 s   hand-off views             209 s
four closure rounds               2,003 s
GDS, hand-off views               243 s
================================  ========  =========================  ========

``signoff run`` on both configurations side by side then took about 28
minutes, and the own checks of both about 6 more.
The whole run took 144 min 28 s of wall time. The closure rounds took
775, 373, 408 and 300 s, with 27 to 42 s of extraction before each. The
generated ``eco/changed_instances.csv`` and the sign-off record
``runs/signoff.csv`` came out unchanged in the clone: 62 of 66,728 placed
cells resized (45 of them also moved by legalization), none added, moved
alone or removed, 3 of 1,382 clock nets rewired.

Sign-off
--------

``signoff run signoff/dedisp.toml --record`` and ``signoff run
signoff/dedisp_eco.toml --record`` ended in SIGNOFF PASS:

::

   SIGNOFF PASS dedisp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dedisp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every own step passed, 8 of 8 on the base and 9 of 9 on the revision: scan
shift through nine chains, four-state, gate faults (3 of 3 caught),
clock-path slew at every corner and mode and its fault, the routed floorplan
check and its fault, and on the revision the same check run on the base,
which must fail on the east pins. The lock comparison passed inside both
runs.

===================================  ==============  ==============
figure (sign-off's extraction)       base            ECO revision
===================================  ==============  ==============
setup, func, ss                      +0.652 ns       +0.652 ns
setup, shift, ss                     +11.320 ns      +11.320 ns
hold, ff / tt / ss                   +0.081 /        +0.081 /
                                     +0.102 /        +0.102 /
                                     +0.170 ns       +0.170 ns
clock latency, ss                    5.693 ns        5.693 ns
clock skew (sign-off's figure)       0.930 ns        0.931 ns
port registers from the mean, ss     0.332 ns        0.332 ns
clock-pin slew, tt                   106.4 ps        106.4 ps
own clock-path slew, ss              0.463 ns        0.463 ns
power over the workload              174.27 mW       174.39 mW
clock power                          25.73 mW        25.74 mW
standard-cell area                   634,512 um2     634,667 um2
wire                                 3,476 mm        3,499 mm
changed instances (the goal)                         0.160%
===================================  ==============  ==============

The ECO stage's own timing at ss, at the revision's budgets: ``m_axis_tready``
in +0.745 ns, the outputs +4.669 ns, ``s_axis`` in at 6.7 ns +0.464 ns; at
ff, hold on ``m_axis_tready`` +0.256 ns and on the outputs +0.192 ns.

On the same commit, in a clone of its own beside this run, ``make proofs``
proved 6 of 6 in 78 s and ``make proofs_fault`` rejected 8 of 8 faults in
21 s.

Clock skew traced
-----------------

Records 011 and 012 left sign-off's clock skew figure, 0.930 ns at ss, untraced.
It was traced on the base's final database with OpenSTA (``report_clock_skew``,
``report_clock_latency``, ``report_checks -format full_clock_expanded`` and the
arrival at every clock pin), on sign-off's ss parasitics, and at the tree
stage on placement estimates, with the same constraints.

========================  ======  ====================  ====================
``clk_core`` sinks, ss    count   tree stage,           final, sign-off's
                                  estimates (ns)        SPEF (ns)
========================  ======  ====================  ====================
lane clock gates          32      4.34, 4.61, 4.82      4.37, 4.89, 5.19
fine-lane registers       1,944   5.66, 5.79, 6.05      6.02, 6.16, 6.43
stage-1 lane registers    1,088   5.71, 5.80, 5.95      5.71, 5.81, 5.96
other registers           4,022   5.68, 5.79, 6.06      5.46, 5.94, 6.22
SRAM clock pins           18      5.68, 5.81, 6.05      5.73, 5.92, 6.16
========================  ======  ====================  ====================

Each cell gives the earliest, mean and latest arrival.

The figure is the spread from the earliest ``clk_core`` register,
``u_partial/g_bank[0].u_ram/read_data[3]`` at 5.46 ns, to the latest,
``g_fine[21].u_lane/sums[5]`` at 6.43 ns, 0.98 ns apart in this
measurement. About 0.40 ns of that is the spread that the balance left at the
tree stage, about 0.37 ns the later arrival of the fine lanes, and 0.22 ns the
earlier arrival of the partial row's read registers after routing. At the tree
stage every class had the same mean within 20 ps. After routing, the fine lanes arrive 0.37 ns later
on average, and the other classes within 0.15 ns of where they were. Every
group driver's arrival moved by under 0.08 ns except the north-east one, which
holds most of the fine lanes:

=========================================  ==========  ==========  ========
pin, arrival at ss                         tree stage  final       change
=========================================  ==========  ==========  ========
``clk_core_north_east_leg_repeater_1/A``   1.845 ns    1.888 ns    +0.043
``clk_core_north_east_leg_repeater_2/A``   2.363 ns    2.589 ns    +0.227
``clk_core_north_east_leg_repeater_3/A``   2.726 ns    3.053 ns    +0.327
``clk_core_north_east_driver/A``           3.034 ns    3.353 ns    +0.319
=========================================  ==========  ==========  ========

The first stretch of the north-east leg joins two repeaters 600 um apart
(Manhattan). Its wire extracts at 0.270 pF and 790 ohm, against 0.136 pF
estimated, so the repeater that drives it sees 0.43 ns of transition instead
of 0.23 ns and the stage takes 0.11 ns more, and the next stretch gains
another 0.10 ns. The balance ran on estimated wires at the tree stage and
could not see it. The trunk's other legs moved by at most 0.05 ns.

The spread matters where a path joins the two ends. The worst such pair at ss
is ``u_partial/window[250]`` into ``g_fine[23].u_lane/selected[10]``, 1.52 ns of
hold skew with the derates, which hold repair covers (hold +0.170 ns at ss and
+0.081 ns at ff in sign-off), and the setup side is the enable of the
stage-1 lane gates. Sign-off's setup and hold pass at every corner and the port
registers stay within 0.332 ns of the mean arrival. The fix would route the
trunk and leg nets on met3 and met4 under a non-default rule, or balance the
tree once more on the routed database's extraction. Either changes the
base's tree, which the ECO revision freezes, so neither is made for
release 1.0.
