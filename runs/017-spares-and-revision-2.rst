Spare cells in the base, and revision 2 specified and tested
============================================================

Run T1 is a development build in one working folder, at 8 threads for the
flow stages: synthesis to placement taken unchanged from release 1.1's run S3
(record 016), whose inputs those stages share byte for byte, and from the new
``spares`` stage on the scripts of commit ``0d5aa88``, through the four
closure rounds, the GDS, the hand-off views and the ECO revision. Sign-off
ran with ``SIGNOFF_ARGS=--record flow/signoff.sh base`` and ``eco`` at 6
threads each, one after the other started, beside the last flow stages. It is
not a clean-checkout run and not a release.

Spare sets
----------

The ``spares`` stage put 32 sets of 20 cells (640) on the placed base in
10 s: six within 84 um of the input writer's anchor, three within 72 um of
``dd_regs``, two each at ``dd_cfg_port``, ``dd_sequencer`` and ``dd_output``,
and 17 over the north and middle strips and the south channel by cell area
(``runs/spares.png``). The legalizer moved only the 640 spare cells, from
their sets' starting points by 35.4 um at most, with every other cell
locked. The first tree stage
stopped in its sink census on a flop without a clock net::

    Error: cts.tcl, 567 invalid command name "NULL"

The stage had skipped the flops' ``CLK`` pins, whose LEF signal type is
CLOCK and not SIGNAL. With that fixed, 93 spare flops joined ``clk_core``
leaves (4,115 ungated flops against 4,022) and three ``clk_cfg`` (74 against
71), and the chains took them (893 or 894 flops on each ``clk_core`` chain,
74 on chain 8). On the routed base the floorplan check reads 640 spare cells,
0.94% of 67,839 instances, every set of each unit within 150 um.

Hold buffers traced
-------------------

Release 1.1's first two closure rounds inserted 44 and 21 hold buffers. Traced
from the buffer's output to its endpoint on the netlists of run S3, all but
three serve paths from the sums or selected registers of two fine lanes (18
and 23) into the output's holding register, functional and scan data alike.
Both lanes' gate nets had delay cells put in front of some of their leaf
buffers by the same round's balance. A delay cell takes a ``clkbuf_16``
input off the gate's net, and the lane's other leaves then arrive earlier
until the next round balances them, which record 016 measured at 0.08 ns. Hold
repair in the same round padded the paths against those early leaves.

Closure now repairs hold from its third round on (``CLOSE_HOLD_REPAIR=0`` in
the first two). The make process that ran T1 had read its Makefile before
that change, so its first closure round repaired hold once more (42
endpoints, 31 buffers); it was stopped ten minutes in and run again. Without
the repair the second round read hold at ff +0.016 ns before its own work,
and the third and fourth rounds inserted 19 and 1 buffers. Of the third
round's 19, 15 sit on register paths into SRAM inputs (``addr1`` and ``csb1``
of P2, ``addr1`` of H1, ``din0`` and ``csb0`` of the slope SRAM), three on
scan paths from fine lanes into the holding register, and one on a scan path
from a spare flop.

=====================================  ===========================  ===========================
hold buffers                           release 1.1 (016 S3)         T1
=====================================  ===========================  ===========================
tree stage                             72                           67
global route                           2                            2
closure rounds 1 to 4                  44, 21, 0, 0                 0, 0, 19, 1
total                                  139                          89
=====================================  ===========================  ===========================

Sign-off of the base
--------------------

``signoff run signoff/dedisp.toml`` ended in SIGNOFF PASS. Of the project's own
steps, the arrival step failed and every other passed (scan shift, four-state,
clock-path slew at every corner and mode, routed floorplan check with the
spare checks, and the three deliberate faults)::

    FAIL  4 clk_core tree pins over 0.450 ns of slew, worst 0.460 ns at clkbuf_leaf_fix_47/A
    FAIL  clock_arrival: 7165 register and sram clock pins of clk_core, spread 0.348 ns (bound 0.450 ns), worst tree slew 0.460 ns (bound 0.450 ns), ss_100C_1v60.spef

The net is ``clknet_leaf_fix_248``. Its ``clkbuf_16`` driver stands at
x = 1,822 um on the row above the partial-series SRAMs, and its loads, the
SRAM north face's tree buffer and one leaf buffer, at 2,139 and 2,251 um, so
it runs 430 um. The tree stage split it on placement estimates, which put
the far loads under its 0.45 ns limit, and the routed wire reads 0.460 ns on
sign-off's extraction (0.4545 ns on the project's own). Closure never splits a
clock net and can size nothing larger than the driver, so the miss needs a
tree that splits such nets with a margin for the routed wire. That is a
respin from the tree stage, and it was not run.

=====================================  ===========================  ===========================
figure (base, sign-off at ss)          release 1.1 (016 S3)         T1
=====================================  ===========================  ===========================
placed instances                       67,112                       67,839
spare cells                            0                            640
cell area                              634,321 um2                  641,594 um2
setup at ss, hold at ff                +0.790, +0.083 ns            +0.961, +0.081 ns
arrival spread at ss (own step)        0.352 ns                     0.348 ns
worst tree slew at ss (own step)       0.375 ns                     **0.460 ns**
sign-off's clock skew figure           0.336 ns                     0.328 ns
port registers from the mean           0.174 ns                     0.151 ns
latency at ss / tt / ff                5.339 / 2.993 / 1.987 ns     5.346 / 2.997 / 1.993 ns
clock-pin slew at tt                   113.9 ps                     114.7 ps
clock power, total power               25.18, 173.68 mW             25.76, 174.73 mW
static IR drop                         0.05%                        0.05%
hold buffers                           139                          89
=====================================  ===========================  ===========================

The ECO revision was rebuilt on T1's base by its own script: 62 of 67,839
placed cells resized (0.091%), none added, moved or removed, and 3 of 1,908
clock nets with other wires than the base's.

Revision 2
----------

Revision 2's RTL patch adds 12 flops (the stall event at the output, the
7-bit gap count, its in-run flag and the set pulse at the writer, and the two
sticky bits) and, mapped alone with the flow's Liberty, 43 gates. Its bench
patch passes all twelve runs on it (bench, 11.2 s for the twelve), with
coverage 99.72% of lines and 99.64% of branches, mutants 27 of 30 and 19 of
20 in control logic, the four survivors those of revision 1. The 900-cycle
claim of the interface specification was judged on 27 runs in 7 of the 12
bench runs, with a largest latency of 843 cycles. The bench cannot tell a
clear that wins over a set in the same cycle from the specified set that wins,
since the only case that differs, a stall that ends in the cycle before the
clear, cannot be placed from the pins; a directed test outside the bench
showed the RTL's set winning.

Mutant proofs
-------------

``make proofs`` had left ``lane_control lane_gate_scan_inverted`` undecided at
20 minutes on commit ``60197a1``. The model that ABC reads was byte-identical
between that run and a 7 s pass; the two searches parted at the first time
slice. sby runs ``abc pdr`` with ABC's anytime schedule (``-l``), whose
slice for each output is wall-clock time, so the search depends on the load.
Beside two busy loops on one core the proof stayed undecided at 400 s three
times with the schedule and proved in 17 to 46 s three times without it, each
with the same invariant. The proofs now turn the schedule off. ``delay_offsets``
then took 938 s, and relation assertions between its two copies brought it to
19 s. On commit ``5f9b939``, ``make proofs`` proved 6 of 6 in 28 s with the
machine's load average near 10, and ``make proofs_fault`` rejected 8 of 8.

Metal-only change on T1's base
------------------------------

``make build/dedisp_meco/final/dedisp.gds`` ran ``eco/meco.sh`` on T1's
signed-off base at 6 threads (989 s, the routing 843 s of it). The dry run
of the mapping on the placed base, and this run, put every patch cell well
within reach of its unit:

======  =====  ====================  =======================================
unit    cells  farthest from anchor  own sets' cells of a type all used
======  =====  ====================  =======================================
writer  42     79.7 um               ``nor2_2`` (12 of 12)
regs    19     68.7 um               ``nor2_2`` (6 of 6)
cfg     9      52.6 um               ``xor2_1`` (2 of 2)
output  4      52.8 um               none
======  =====  ====================  =======================================

The 13 stall repeaters took the ``buf_4`` of the output's set, of seven sets
westward along the north strip, of two in the middle strip, and of the
sequencer's, a writer's and one south set on the way down to ``dd_regs``. From ``meco.rpt``::

    spare cells used: 86
    spare diodes used: 2
    nets with changed pins: 146
    nets routed again: 169
    nets over the antenna rules: 0
    shapes on via4 and met5: 3570, unchanged

``signoff run signoff/dedisp_meco.toml --only frozen,equiv,rtl`` passed all
three: frozen 8 of 8 (ports, base layers, clock tree, outline, pins, pin order,
via4 and met5, 0 changes each; 0 cells added, removed, resized or moved;
``nets_rerouted`` 185), equiv 6 of 6 against revision 2's resynthesized
netlist, and rtl 7 of 7 against its patched RTL (2 of 22,627 compare points
on random cycles, both in the delay generator). On the result's own
extraction, setup at ss is +0.265 ns and hold at ff +0.082 ns over the design,
and the new paths have at least +1.547 ns of setup at ss and +0.277 ns of hold
at ff; ``m_axis_tready`` into the stall flop, through the spare delay cell,
has +0.405 ns of hold at ff and +4.251 ns of setup at ss.

The layout breaks the 0.5 ns slew limit on 7 nets (26 pins, worst 0.82 ns),
so its electrical check cannot pass as built:

* the stall net's stretch through the gap of SRAM row B between P1 and P2,
  870 um between the nearest sets (0.73 ns), since no set stands at either
  end of a row-B gap;
* revision 1's weak drivers of ``core_rdata[7]`` (an ``o21ai_1``, 0.82 ns),
  ``core_rdata[31]`` (0.62 ns) and ``core_we`` (0.52 ns), now also loaded by
  taps 60 to 200 um away, since no spare stands within 30 um of them;
* three patch nets between sets (``status_read`` 0.60 ns, ``gap_full``
  0.57 ns, ``u_regs/status_slow`` 0.56 ns), whose gates could end in stronger
  cells.

The first two need spares that the base does not hold: a set at each end of
a row-B gap and sets beside the read-data drivers of ``dd_regs``. The router
rewired two clock leaf nets beside changed cells (their connections are
unchanged, as the frozen check shows). A full sign-off of this layout was
started and stopped by hand before it finished.

The same stage on T1's ECO revision (``make
build/dedisp_eco_meco/meco/dedisp.odb``, 1,402 s at 6 threads) mapped the
same 86 spares and 2 diodes, changed the pins of 146 nets, routed 180 again
with none over the antenna rules and the 3,570 via4 and met5 shapes
unchanged, and met timing on its own extraction at the ECO revision's budgets
(setup at ss +0.265 ns, hold at ff +0.082 ns; ``m_axis_tready`` into the stall
flop +0.418 ns of hold at ff). It has the same 26 pins over the slew limit.

Not run
-------

Sign-off of the ECO revision's metal-only layout; the changed
masks and the hand-off views of the metal-only layouts; the four-layout
``make signoff`` and its measured memory; a clean-checkout run of this
release.
