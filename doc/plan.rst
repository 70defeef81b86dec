Dedisp tile implementation plan
===============================

The dedisp tile is a two-stage subband dedispersion engine for one beam of the
FRB search back-end. It takes 256-channel, 8-bit spectra that the corner turn
has already shifted to the tile's base DM, and sums them along 8 coarse DMs
times ``FINE_LANES`` fine DMs. ``FINE_LANES`` was planned at 32 and set to 24
after trial synthesis, which gives 192 trials. It is built
in sky130 (sky130_fd_sc_hd and the kit's OpenRAM macros) at 75 MHz as one
hardened level, ``dedisp``, which is timed and signed off flat. The ports,
registers and beat formats are given in the interface specification.

Data flow
---------

=========================  ======================  ===================================================
unit                       module                  function
=========================  ======================  ===================================================
input writer               ``dd_input_writer``     takes one beat in two cycles, writes four channels a
                                                   cycle into the history, checks framing
channel history            ``dd_channel_history``  H0 to H3, four 256x32 SRAMs, 16 spectra
delay generator            ``dd_delay_gen``        slope SRAM (a fifth 256x32), eight step registers,
                                                   coarse delays for stage 1, fine offsets for stage 2
stage-1 lanes              ``dd_stage1_lane`` x 8  one per coarse DM, four accumulators each
partial-series buffer      ``dd_partial_buffer``   P0 to P3, four 512x32 SRAMs, window read and rotation
fine lanes                 ``dd_fine_lane`` x F    one per fine DM, four accumulators each
sequencer                  ``dd_sequencer``        spectrum and pass counters, interlocks, warm-up, stop,
                                                   lane clock enables
output                     ``dd_output``           beat order, holding buffer, AXI4-Stream master
register file and port     ``dd_regs``,            core registers, and the ``clk_cfg`` front end with
                           ``dd_cfg_port``         the handshake
wrappers                   ``dd_sram_256x32``,     macros, ``sdlclkp`` clock gates, synchronizers
                           ``dd_sram_512x32``,
                           ``dd_clock_gate``,
                           ``dd_sync``,
                           ``dd_reset_sync``
=========================  ======================  ===================================================

A pass ``q`` produces samples ``4q`` to ``4q+3`` of every trial. Delays look
back in time, so sample ``T`` needs spectra up to ``T`` and no later.

Channel history
~~~~~~~~~~~~~~~

Spectrum ``t`` belongs to group ``g = (t / 4) mod 4`` and takes byte
``t mod 4`` of its words. Channel ``ch`` of group ``g`` is stored in SRAM
``(g + ch) mod 4`` at address ``ch``. The four channels that one half-beat
writes go to four different SRAMs, and the three groups that stage 1 reads
together for one channel lie in three different SRAMs at the same address.
Port 0 writes with a one-hot byte mask and port 1 reads.

The history holds 4 groups of 4 spectra, 256 x 32 bits per SRAM. Stage-1 pass
``q`` reads groups ``q-2`` to ``q`` (spectra ``4q-8`` to ``4q+3``) one channel
a cycle while the writer fills group ``q+1``, so a read and a write never meet
on one address. The writer starts group ``G`` only once stage-1 pass ``G-2``,
the last reader of that slot, is past channel 224, since the writer, at four
channels a cycle, cannot then overtake its reads. The group also waits until
stage 1 may start pass ``G-1``, which keeps spectra at the input, not in the
history, while stage 2 is late.

Stage 1
~~~~~~~

Pass ``q`` starts once spectrum ``4q+3`` has been accepted and takes 256
cycles. The 12 bytes of channel ``ch`` are broadcast to the 8 lanes. Lane ``c``
takes the 4 bytes that start at ``8 - d1(c, ch)`` and adds them to its 4
accumulators. At each subband end it hands 4 partials for series ``(c, s)`` to
the partial buffer and clears. A partial is at most ``32 * 255 = 8160``, which
needs 13 bits, and a final sum at most ``8 * 8160 = 65280``, so 16-bit slots
never overflow.

Partial-series buffer
~~~~~~~~~~~~~~~~~~~~~

Sample ``t`` of series ``(c, s)`` lies in bank ``(t / 2) mod 4``, at address
``{8c + s, (t / 8) mod 8}``, slot ``t mod 2``. The four banks of 512 x 32 bits
therefore hold 64 samples of all 64 series. Port 0 takes the 16 words that the
stage-1 lanes write at each subband end, two banks at a time. Port 1 reads a
16-slot, 256-bit window in two cycles, two words from each bank, which is
rotated into time order and held for the 4 cycles of a step.

Stage 2
~~~~~~~

Pass ``q`` starts once stage-1 pass ``q`` has written its last partials and
stage-2 pass ``q-1`` has ended. It steps through coarse DM ``c`` and then
subband ``s``, 4 cycles a step, 256 cycles in all. For step ``(c, s)`` the
window starts at ``t0 = 4q - base(c, s)``, with ``base`` as the interface
specification defines it, so the window never reaches samples newer than
``4q+3`` or older than ``4q-48``. Fine lane ``f`` gets the 4-bit offset
``base(c, s) - d2(c, f, s)`` and adds window slots ``offset + k`` to
accumulator ``k`` over the 4 cycles. The delay generator forms all offsets of a
step during the step before it. After ``s = 7`` the lanes hand their sums to
the output and clear.

Interlocks and margins
~~~~~~~~~~~~~~~~~~~~~~

Stage-1 pass ``p`` writes the slots of samples ``4p`` to ``4p+3``, which last
held samples ``4p-64`` to ``4p-61``. Only stage-2 pass ``p-4`` and older read
those, since pass ``r`` reads samples ``4r-48`` to ``4r+3``. Stage-1 pass ``p``
starts only when stage-2 pass ``p-2`` has at most 64 cycles left, which implies
that stage-2 pass ``p-3`` has ended, so one pass of margin remains. At the
sustained rate stage-2 pass ``p-2`` ends about 10 cycles after stage-1 pass
``p`` is due, inside the 64-cycle window, so the interlock costs nothing. After
a stall of the output, the same rule holds the input until stage 2 is back
within 64 cycles of its nominal lag, so that the latency bound returns.

=====================================  =================  ==========================
quantity                               cycles             from
=====================================  =================  ==========================
spectrum at the sustained rate         64                 32 beats, one in two cycles
stage-1 pass                           256                one channel a cycle
stage-2 pass                           256                64 steps of 4 cycles
time between the slot's last read and  768                three passes of 256
its overwrite
work in that time                      512                two stage passes
=====================================  =================  ==========================

Rates and latency
~~~~~~~~~~~~~~~~~

Input is one beat in two cycles, so a spectrum takes 64 cycles and stage 1
runs at the input rate with no idle cycle between passes. Output is
``4 * FINE_LANES`` beats a pass, 50% of the cycles at 32 lanes and 62.5% at
40. At the sustained rate sample ``4q`` waits 192 cycles for spectrum
``4q+3``, then about 256 + 256 cycles for the two stages and some 40 cycles of
pipeline and output, about 745 cycles against the specification's 900. Below
the sustained rate a sample also waits for the rest of its pass, so with
spectra every ``P`` cycles the bound is ``3P + 600`` cycles, which reaches 900
at ``P = 100``; the bench measured 843 cycles at ``P = 100`` and 927 at
``P = 128``, and so passes 900 at about ``P = 119`` (the interface
specification, Rates and latency). The four-sample pass of the requirements
makes this wait unavoidable, and the case is left to the top level.

Backpressure on ``m_axis_tready`` stops stage 2 at its lane clock gates, then
stage 1 at the pass interlock, and then ``s_axis_tready``.

Warm-up and stop
~~~~~~~~~~~~~~~~

Samples before spectrum 0 of a run are not real. Sample ``T`` of stage 2 needs
partials back to ``T - 48``, and those need spectra back to ``T - 56``, so
passes 0 to 13 send no beats and the first sample sent is 56. Clearing the run
bit stops the input at a spectrum boundary, completes every pass whose spectra
are in, and then idles. A new run starts only once the last one has ended,
because a new pass 0 would otherwise overwrite partials that the last passes
of the old run still read.

Clocking
--------

=============  ========  =================================================================
clock          period    clocks
=============  ========  =================================================================
``clk_core``   13.333    everything but the register-port front end, both pins of every SRAM
``clk_cfg``    40.0      the ``clk_cfg`` half of ``dd_cfg_port``, scan chain 8
=============  ========  =================================================================

The two clocks are asynchronous. In scan shift both run at 40 ns. Setup
uncertainty is 400 ps and hold uncertainty 50 ps, with 5% derating of cells and
wires early and late, and 10% on the SRAMs, whose Liberty is typical only.

The SRAMs register their inputs on the rising edge and drive read data after
the falling edge. A register sits at each macro's read pins, inside the
wrapper, and takes the data at the next rising edge, so that path has half a
period, about 6.67 ns less the macro's access time. Every macro input is driven
straight from a register.

The stage-1 lanes and the fine lanes take their clocks through
``sky130_fd_sc_hd__sdlclkp`` gates, enabled only while their stage works. The
gate's test enable is ``scan_en``, so every lane shifts in scan. The clock tree
balances the SRAM clock pins with the registers that capture their half-period
reads, and the gated lane branches with the free ones.

Clock tree
~~~~~~~~~~

Each clock enters at a ``clkbuf_16`` root beside its pin on the south edge.
The ``clk_core`` sinks are grouped by the floorplan before any tree is built,
and each group gets a tree of its own under a ``clkbuf_16`` group driver near
the centre of its sinks.

=====================  ==========================================================  =======
group                  sinks                                                       count
=====================  ==========================================================  =======
south, west/east       registers south of row A's top edge                         192, 437
middle, west/east      registers and stage-1 lane gates between the rows           183, 591
north, west/east       registers and fine-lane gates north of row B's lower edge   499, 2,152
SRAM row A, south      clock pins of H0 to H3 and the slope SRAM facing south      5
SRAM row A, north      the same macros' clock pins facing north                    5
SRAM row B, south      clock pins of P0 to P3 facing south                         4
SRAM row B, north      clock pins of P0 to P3 facing north                         4
=====================  ==========================================================  =======

The counts are those of the placed database, in which a gate counts as one
sink. Each strip is split at the middle of the die, since one tree over the
whole north strip left the read registers beside P0 and P1 0.9 ns behind the
fine lanes at the slow corner. Each macro row's clock pins are split by the
face they sit on. With one tree for each row, as in release 1.0, a first
trial of the tree of record 014 put the ``clk0`` pin of P3 0.71 ns after the
latest register on the global router's wires, since the row's tree crossed
the macros.

The group drivers hang on a hub at the centre of the middle strip. The hub
and each driver go to the point nearest their centre that is 5 um clear of
every macro, are legalized, reported with how far that moved them (10 um at
most in record 014) and locked, so that no later legalization moves them off the
wires planned for them. In release 1.0 they were placed at the centre and
moved by later legalization, the north-west driver by over 400 um, and the SRAM
drivers' centres, taken from the macros' origins, lay inside the macros.

Trunk and legs
^^^^^^^^^^^^^^

The wire from the root to the hub and from the hub to each driver follows
the shortest path on a 10 um grid that keeps 5 um clear of the macros, with as
few bends as such a path allows, and ``clkbuf_16`` repeaters stand along it:

* wherever the path turns back on itself by 25 um or more, so that every
  stretch runs one way in x and in y and its estimate, the distance between
  its ends, is the wire that the router can give it;
* every 500 um or less, since a ``clkbuf_16`` drives 500 um of met3 and the
  next input (about 0.11 pF) at about 0.2 ns of slew at the slow corner, and
  longer stretches save little delay per um;
* on each leg, 120 um from the hub, so that the hub, which feeds every leg,
  sees short wires only.

Release 1.0 put the repeaters on the straight line between the ends, at most
400 um apart. The project's arrival step (below) measured that tree on
sign-off's extraction: the first stretch of the north-east leg crossed P2,
the router took it round the macro through the next gap, 1,367 um of wire
for 594 um estimated, at 0.278 pF and 790 ohm against 0.136 pF and 93 ohm
estimated, and the north-east group's 4,072 sinks came 0.28 ns later than the
balance had planned. The same table showed the trunk's second stretch
(1.64 times its estimated length, two thirds on met1 and met2, round the
slope SRAM) and the second stretch of the row-A SRAM leg (1.33 times) routed
round macros too. The stretches that ran straight extracted from 20% under to
3% over their estimated capacitance, under where they ran on met4, whose
capacitance per um is below the estimator's met3 figure. The misses that
moved the arrivals were the detours.

A non-default rule was weighed for the trunk and legs and not adopted. It
widens and spaces a wire that is already routed round the macro, so it would
not have removed the detour that made the miss. The wire resistance of a
500 um stretch is 80 ohm at minimum width on met3, small beside the driver's,
and the straight stretches already extracted within the estimate, so a
wider wire buys little delay and costs tracks in the row gaps, which carry
up to 71% of their met2 tracks at global route.

Leaf level
^^^^^^^^^^

OpenROAD's tree builder then builds each group's tree and each lane gate's
tree from ``clkbuf_16`` cells, with leaf clusters of at most 20 sinks within
60 um under ``clkbuf_8`` leaf buffers. A leaf of 20 flop clock pins (about
36 fF) and the wire of a 60 um cluster (about 200 um, 30 fF) loads its buffer
with about 70 fF. On a ``clkbuf_16`` the output transition there is about
0.09 ns at the typical corner and 0.15 ns at the slow one; on a ``clkbuf_8``
it reached 0.150 ns at the typical corner on placement estimates, which is
all that sign-off allows there. After the steps below, every ``clkbuf_8``
that drives clock pins whose slow-corner slew passes 0.17 ns on placement
estimates is made a ``clkbuf_16``: the typical corner's slew at those pins
was 0.58 to 0.69 times the slow one's, so a kept ``clkbuf_8`` leaves its pins
near 0.11 ns at the typical corner, with room for the routed wire.

With ``clkbuf_16`` at every leaf, as in release 1.0 and run B of record 014,
the 254 leaf buffers drew 6.0 mW of run B's 26.6 mW of clock power over the
workload, 3.3 mW of it inside the cells. On the same placement,
``flow/tree_power.tcl`` (the tree cells' power at the typical corner on
placement estimates) reads run B's tree at 24.2 mW and the tree with
``clkbuf_8`` leaves and the balance below at 22.8 mW (67 leaves made
``clkbuf_16``), with the worst clock-pin slew at the typical corner at
0.111 ns (0.113 ns before) and the latest clock pin 0.05 ns later.
``clkbuf_8`` inner levels were tried first: the small gated trees hang
registers on inner buffers, 224 of which then had to be ``clkbuf_16`` again,
and the tree came out 0.2 mW dearer than run B's and 0.26 ns later (by a
first count that took every ``clkbuf`` cell of the design).
The 32 lane gates are sized to ``sdlclkp_4``, since a gate drives its whole
lane.

Three steps follow the builder, each written in the clock-tree script, and
none of them puts a sink deeper than the leaves around it.

* Registers that the builder hangs on branch nets get leaf buffers of their
  own, at the depth of the other leaves on that branch.
* A leaf spread over more than 120 um, twice the cluster diameter, is split
  into groups of at most 80 um. The first keeps the leaf buffer and the others
  get buffers beside it on the same parent net.
* Any net whose far loads exceed 0.4 ns of slew at the slow corner is split
  behind buffers halfway to its loads.

Balance
^^^^^^^

The tree is balanced three times, by one rule: a delay cell (``clkdlybuf4s*`` or
``clkbuf_2``, taken at the delays that the tree measured in front of a
``clkbuf_16``, 0.95, 0.58, 0.40 and 0.23 ns at the slow corner) goes in front
of the highest buffer or gate whose leaves arrive early, judged by the 90th
percentile of the earliest sinks of the leaves below it against a target
0.20 ns before the latest sink of the tree, fixed in the first round. A whole
group or gated lane is thus delayed at its driver or its gate by one or two
cells, and a few late leaves neither set the target nor hold their branch
back. No branch is delayed so far that its latest sink passes the latest sink
of the tree; in release 1.0 the delay that the 90th percentile asked for
pushed the rest of a branch past the target.

A leaf whose earliest sink is up to 0.15 ns before the target gets no cell,
so the sinks end within about 0.35 ns of the latest on the wires the balance
sees: the target follows the 0.45 ns bound (Bounds, below), with 0.10 ns left
for the wires that come after. A cell passes the lesser of the lag and the
room to the tree's latest sink by at most 0.05 ns, so lags from 0.15 to
0.18 ns get no cell at the tree and global-route stages; closure uses a
finer rule (below). The balance judged each leaf by the mean of
its sinks until record 015's run C1, whose leaf means ended within about
0.35 ns and its sinks within 0.460 ns at sign-off; on the sinks, run D ended
at 0.402 ns. Run B of record 014 raised every leaf to the 95th percentile of all
leaves instead, which took 604 delay cells (334 more than release 1.0) for
2.1 mW of clock power and a spread of 0.375 ns, and with ``clkbuf_8`` inner
levels the latest leaf stands 0.26 ns above that percentile, where it would
leave the spread near 0.48 ns.

* The clock-tree stage balances on placement estimates, which take every
  clock wire as the straight distance on met3.
* The balance stage then routes the design globally and balances again on the
  global router's wires, which carry the detours and the layers that the
  routed tree will have. Each round is a session of its own (a second global
  route in one session, or an incremental one around the new cells, left the
  parasitics unusable for the repair that follows), and the rounds stop when
  one inserts no cell, after three at most. The global-route stage then routes
  from the balanced database.
* The first three rounds of closure balance once more on the routed
  extraction. The global router's wires read the middle and south groups 0.1
  to 0.2 ns later and the north-east group 0.03 to 0.06 ns earlier than the
  routed tree: in run A of record 014 the spread went from 0.359 ns at
  global route to 0.579 ns after detailed routing, and on that
  database the rule asks for 65 ``clkbuf_2`` cells. The delay cells are legalized
  and routed like every other change of the round, and the rounds after them
  judge the tree on their own extraction.
* A delay cell in front of a leaf buffer takes a ``clkbuf_16`` input off the
  net above, and the leaves left on that net arrive earlier. In record 016
  the second round put a ``clkbuf_2`` in front of 8 of the 16 leaf buffers
  of one gated lane; the net's slew fell from 0.30 to 0.24 ns, its other
  leaves came 0.08 ns earlier, and they were the earliest sinks of the tree
  at 0.459 ns of spread. The balance does not model that load, so the third
  round balances again on an extraction that has the second round's cells.
* In closure a cell may pass the lag by up to 0.08 ns, so that the smallest,
  0.23 ns, serves every lag over 0.15 ns, and no cell takes a branch's latest
  sink past the tree's latest sink. With 0.05 ns a leaf 0.178 ns behind the
  target in the same round of record 016 got no cell. On the same routed
  database (record 016, run S1′) the finer rule and the third balancing
  round took the spread on the project's own extraction from 0.459 to
  0.352 ns, for 45 more delay cells and 14 more hold buffers. The tree and
  global-route stages keep the coarser rule: on estimated wires a leaf is
  missed by more than the 0.03 ns that the finer rule adds, and the finer
  rule was measured on the routed tree only.

The ``clk_cfg`` tree has 71 sinks under one level of buffers. Closure resizes
a clock driver whose net passes its 0.45 ns slew target, and never splits a
clock net.

Bounds
^^^^^^

``make signoff`` measures the tree on sign-off's own extraction at the slow
corner, on both layouts: the ``clk_core`` arrival at every register, lane gate
and SRAM clock pin by class and group, the spread over every register and
SRAM clock pin, the worst slew at any pin of the tree, and the estimated
against the extracted wire of every stretch of the trunk and legs. The step
fails on a spread over 0.45 ns or a slew over 0.45 ns. Both bounds are the
targets of the tree after release 1.0: 0.45 ns of spread keeps the port registers inside
sign-off's 0.5 ns of their mean with the budgets unchanged, and 0.45 ns of
slew is the closure's own slew target, 10% inside the 0.5 ns bound. Release
1.0 measured 0.977 ns and 0.464 ns, run B of record 014 0.375 ns and
0.370 ns, and run D of record 015 0.402 ns and 0.381 ns.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

Each reset is asserted asynchronously in its own domain and released there
through ``dd_reset_sync``. The synchronized reset is carried into the other
domain by a ``dd_sync`` as a peer-in-reset level, which clears that domain's
half of the handshake synchronously and holds ``cfg_ack`` low. The request and
acknowledge toggles pass a ``dd_sync`` and one flop more, so the level always
arrives first and no flop of a running domain sees an asynchronous edge from
the other. Address, write data and read data cross held and are sampled only
when the toggle arrives. They have no reset, so that a reset of the sending
domain cannot change them while the far side may still sample them. Each crossing is bounded in the constraints by a
maximum delay of one ``clk_core`` period, with hold checks removed.

With ``test_mode`` at 1 the reset pins reach their flops directly, so the
tester controls both resets. In scan shift the reset pins are therefore timed
like data, with 40% of the period in and out. Only the two flops of each
release synchronizer and the other domain's peer-in-reset synchronizer, which
take the pin's release asynchronously, lose their hold and removal checks. The
flow times the pins the same way, so that one pass repairs removal for both
modes. Every register but the SRAM contents is on a scan
chain. Chains 0 to 7 are on ``clk_core`` and chain 8 on ``clk_cfg``.

Floorplan
---------

Nine macros fill most of the outline, so the logic lives in the bands between
them. The macros are

================================================  =====  ==================  ================
macro                                             count  size (um)           area (um2)
================================================  =====  ==================  ================
``sky130_sram_1kbyte_1rw1r_32x256_8``             5      479.78 x 397.50     953,563
``sky130_sram_2kbyte_1rw1r_32x512_8``             4      683.10 x 416.54     1,138,154
total                                             9                          2,091,717
================================================  =====  ==================  ================

The core is sized from the synthesized cell area at 48% utilization, taken as
cells plus macros over the core, with an aspect ratio of 1.6:1 and the long
edges north and south. With the 0.414 mm2 of cells of the scan netlist at 24
lanes this gives a core of 2898.92 by 1800.64 um and a die of 2919.16 by
1822.40 um, with margins of 10.12 um and 10.88 um on the site grid.

===============  ===========  ========================================================================
band, from       height (um)  contents
the south
===============  ===========  ========================================================================
south strip      about 130    input writer (south-west), ``dd_regs``, ``dd_cfg_port``, reset
                              synchronizers, south pins
row A            398          H0, H1, slope SRAM, H2, H3, all R0, port 0 facing south, port 1 north
middle channel   about 340    history read registers, stage-1 lanes at the centre, coarse delays,
                              partial write logic, sequencer
row B            417          P0 to P3, port 0 facing south, port 1 north, mirrored in pairs
north strip      about 530    bank read registers, window rotation and broadcast, fine lanes, fine
                              offsets, output at the north-east corner
===============  ===========  ========================================================================

Only part of port 1 faces north (read data, ``clk1``, ``csb1`` and two address
bits). The 512x32 has ``addr1[6:2]`` on its east side near the south end and
``addr1[8:7]`` on its south edge, and the 256x32 has ``addr1[3:1]`` and
``addr1[7:4]`` placed alike. Each port-1 address is therefore driven from a
register at the macro's south-east corner, and these nets count in the gaps'
track budget. Row B is mirrored in pairs (P0 R0, P1 MY, P2 R0, P3 MY), so each
gap carries the same port's side pins of both neighbours. A read-data register
sits within about 100 um of its macro pins, since ``dout`` may drive at most
27.6 fF.

Row B is 2732 um of macro. Five gaps of about 35 um, the outer two against
the core edge, would be too narrow for the side pins and the traffic between
the bands, so P0 and P3 are placed flush with the core edges and the spare
width goes into the three inner gaps. The floorplan script computes the gap
from the core that the measured cell area gives, and stops if it is under
40 um. At 24 lanes the core is 2898.92 by 1800.64 um and each gap 55.2 um.
Soft placement blockages fill the gaps, so that they carry wires and repair
buffers only.

The spectrum pins sit on the west edge beside the writer. The output registers
sit at the north-east corner, so that both the east pins of the base and the
north pins of the ECO are within about 500 um. The input path is built from the
start to the ECO's 6.7 ns budget. The ECO then moves only the output pins,
reroutes their nets and resizes or adds buffers, within 2% of instances and
with the clock tree untouched.

Cell count
~~~~~~~~~~

The specification estimates the tile at about 38,000 cells. With
``FINE_LANES`` at 24, the lowest value that it accepts, the tile synthesizes
to 46,282 standard cells besides the nine macros, 22% over the estimate, and
the core above is sized from that netlist after scan replacement. The table
counts the synthesized netlist of run 010, which synthesis at commit 716a389
reproduces exactly. The netlist was flattened in Yosys, which keeps each
cell's instance path, and every standard cell was counted under the first
instance of its path (``u_output``, ``g_fine[5]`` and so on). A lane's clock
gate counts with its lane, and registers are the flip-flops before scan
replacement.

==================================  ======  ======  =========  =====
unit                                copies  cells   registers  share
==================================  ======  ======  =========  =====
fine lanes                          24      20,112  1,944      43.5%
stage-1 lanes                       8       8,282   1,088      17.9%
delay generator                     1       7,749   852        16.7%
output                              1       4,380   1,802      9.5%
partial-series buffer               1       2,249   723        4.9%
sequencer                           1       1,167   209        2.5%
channel history                     1       1,104   254        2.4%
register port (``dd_cfg_port``)     1       539     137        1.2%
register file (``dd_regs``)         1       382     14         0.8%
input writer                        1       300     98         0.6%
reset synchronizers and top level           18      4          0.04%
total                                       46,282  7,125      100%
==================================  ======  ======  =========  =====

The specification gives the estimate for the whole tile only, so the share is
that of the synthesized total. Four units hold 88% of the cells, and their
size follows from what they do.

* A fine lane takes 837 cells, its clock gate aside. It selects its own 16-bit
  slot out of the 256-bit window (a 16-to-1 select, registered), adds it to
  the head of four rotating 16-bit accumulators with enables, and clears at
  the end of a coarse DM. All of it is repeated for each of the 24 lanes.
* A stage-1 lane selects four bytes at its coarse delay out of the 12-byte
  history word and adds them into four 13-bit accumulators, and it holds the
  52 bits of partials for the buffer. Lanes 2 to 7 take 1,125 cells each.
  Coarse DM 0 has no delay, so synthesis removes the select of lane 0 (519
  cells), and lane 1 reaches delays 0 to 4 only (1,005 cells).
* The delay generator forms the 24 fine offsets of a step during the step
  before it. Each lane needs a 25-bit sum of its group's start and a multiple
  of the step, the clamp at 48 and the subtraction from the window base. The
  multiples of the step and the eight coarse delays of each channel are
  products, which synthesis builds as Booth multipliers with Kogge-Stone
  carries so that they fit the period. The worst setup path of run 010 is in
  this unit.
* The output keeps the four sums of every lane in its holding buffer (1,536
  bits) while the lanes accumulate the next coarse DM, and forms each beat by
  a 12-to-1 select of 128 bits from it. The output register and its skid entry
  add 256 bits.

The lane count is already at its lowest accepted value, so 46,282 cells is the
size of the tile as specified. After scan replacement, the clock tree and
repair, run 010 placed 70,673 cells, taps and fill aside.

SRAM views
~~~~~~~~~~

Every stage of the flow reads run-time copies of the kit's SRAM views
(``flow/views.tcl``) in place of the kit's own, and sign-off reads the same
LEFs. The copies change the kit's data for both macros, and each change is an
assumption about the macros.

=======================  ======================  ==============================================
view                     pins                    change
=======================  ======================  ==============================================
LEF                      every input             antenna gate area of 0.06 um2 added
LEF                      every output            antenna diffusion area of 0.4455 um2 added,
                         (``dout0``, ``dout1``)  the drain of a ``sky130_fd_sc_hd__buf_2`` output
Liberty (typical only)   ``addr0``, ``addr1``,   the kit's ``max_transition`` of 0.04 ns removed
                         ``wmask0``
=======================  ======================  ==============================================

The kit's OpenRAM LEFs carry no antenna values. The antenna checks of the
router and of sign-off see no gate at a macro input, so a net into a macro
could break the antenna rule in the GDS while both checks pass. Every macro
input is driven by a register of its wrapper that feeds nothing else, so the
macro pins are the only gates on these nets. With a gate area on every input
pin these nets are checked and repaired like any other. The real gate areas
are not given, and 0.06 um2 is an assumed figure. If a real area is smaller,
the real antenna ratio of its net is higher than the one checked.

Without a diffusion area on the read pins the checker took every read net as
floating, and antenna repair put up to twelve diodes on one read pin, past its
27.6 fF limit. Each read pin is therefore taken to be driven by at least the
drain of a ``buf_2`` output, since the kit gives no figure for the macro's own
drivers. A smaller real drain would allow less metal on these nets than the
checks allowed.

No driver meets the 0.04 ns limit on the address and mask pins at the slow
corner, and the limit stopped the resizer's repair. The constraints hold these
pins to 0.5 ns like every other pin, and the sign-off configuration lists them
as macro pins whose kit limit no cell meets, so sign-off holds them to the
same 0.5 ns. The macros' timing tables stop at 0.04 ns of input transition, so
the setup and hold of these pins at a slower transition are the values at the
tables' edge.

The antenna results and the electrical results (slew and capacitance) on the
SRAM pins rest on these assumptions and are estimates. In
run 010 the worst slew of the tile, 0.496 ns, and its worst capacitance, 21.08
fF, are both on SRAM pins (``addr1[2]`` of P1 and ``dout1[14]`` of H3). The
timing of SRAM paths is an estimate for a further reason, since the macros'
Liberty is typical only.

ECO revision
~~~~~~~~~~~~

The ECO revision moves the DM output bus to the north edge for the top
level's revised floorplan, and applies the tighter budgets. It is a script on
the signed-off base database, which ``make`` rebuilds from the frozen RTL and
scripts unchanged, so that the base and the revision always come from the
same layout.

======================  ===========================  ===========================
item                    base                         ECO revision
======================  ===========================  ===========================
``m_axis_*`` pins       east edge, met3              north edge, met2
``m_axis_*`` budget     5.3 ns in and out            7.1 ns in and out
``s_axis_*`` budget     5.3 ns (built to 6.7 ns)     6.7 ns in and out
other pins, macros      as placed                    unchanged
outline                 as placed                    unchanged
======================  ===========================  ===========================

The 131 output pins are ``m_axis_tvalid``, ``m_axis_tlast``,
``m_axis_tready`` and ``m_axis_tdata[0]`` to ``[127]``, in that order. In the
base this sequence runs south down the east edge from 10 um below the
north-east corner. In the revision it runs west along the north edge, so the
pin nearest the north-east corner keeps the first name and the order by
distance from that corner is unchanged. The pins lie on every second met2
track, 0.92 um apart, and the span is centred over the 260 registers that
drive the outputs or take ``m_axis_tready``, but kept 10 um or more from the
corner.

The budgets count from sign-off's mean clock arrival at the registers, taken
at each corner and mode on the database under test, as in the base, and the
port registers must lie within 500 ps of it. Every port is driven by a
``buf_4`` and loaded with 10 fF in both revisions. The output registers sit in
the north strip at the north-east corner, between 57 and 215 um below the
north edge and within 230 um of the east edge (record 010), so the revision's
output paths are short. On the database of record 010, with the pins moved
and nothing repaired, the slow corner gave ``m_axis_tready`` 1.17 ns of setup
slack into the output registers at 7.1 ns, the output registers 4.10 ns to
the pins, and the spectrum input 0.74 ns at 6.7 ns. The only misses were the
slew of 25 output nets, up to 0.525 ns, whose ``buf_2`` port buffers stay
beside the east pins and then drive up to 338 um of wire to the north pins.
The base therefore needs nothing more for the revision. Its output registers
stay on their leaves, the ``m_axis_tready`` fan-out to about 260 enables
through ``out_free`` keeps its base buffering, and the port buffers are sized
up where the longer wire needs it. The trial is repeated on each new base
(``make eco_trial``). On the base of record 011 it gave +0.745 ns for
``m_axis_tready``, +4.591 ns for the output registers and +0.464 ns for the
spectrum input, with the same 25 slew misses (record 012).

The ECO runs in two stages on a copy of the base database.

#. ``eco``: fill is removed and the antenna diodes of the 131 output nets,
   which lie along the old routes, are deleted. The pins are placed, the
   wires of their nets destroyed, and each moved net's driver is sized up on
   estimated wires until its slew is within 0.35 ns. A first trial sized to
   0.40 ns, and the routed wires then read up to 1.38 times the estimate.
   Timing is repaired with no margin. Throughout, registers, clock nets and
   their drivers are held (dont_touch), so that no register or clock cell
   changes. The unchanged cells are LOCKED while the changed ones are
   legalized, the nets of changed cells and their row neighbours are routed
   again in the router's incremental mode, and antenna repair and fill
   follow.
#. ``eco_close``: one round of the base's closure on the revision's own
   extraction, with the base's targets (0.45 ns of slew, 80 ps of hold) and
   the clock frozen (``CLOSE_CLOCK_FROZEN``). No clock net is repaired, and a
   register that drives a slow net gets a buffer rather than a new size. The
   base is closed to the same targets, so what this round repairs is what the
   change broke.

The share of changed instances counts each instance once if it was added,
removed, resized or moved (a new origin or orientation), diodes included and
taps and fill aside, against the base's placed standard cells. At most 2% may
change. Buffer removal is off in every repair. ``eco/changed_instances.py``
compares the DEFs of the two databases, writes the list with master and place
into ``eco/changed_instances.csv``, counts the clock nets whose wires the
router changed, and fails above 2%.

What the ECO may not change:

* every clock buffer, clock gate and clock-tree delay cell, and the
  connection of every flop to its leaf net,
* the master and place of every register and macro,
* every pin but ``m_axis_*``, and the die and core.

The router may still reroute a clock wire beside a changed cell. Sign-off's
port-skew, hold and clock-slew checks judge the result, and the list names
those nets. The revision's sign-off configuration, ``signoff/dedisp_eco.toml``,
includes its own limits ahead of the locked ones, so that its port entries
(``m_axis_*`` at 7.1 ns, ``s_axis_*`` at 6.7 ns) bind first. Its ``[frozen]``
table keeps the ports, the clock tree (its cells, places and sinks), the
logic, the outline, the pins and their order, except ``m_axis_*``. A goal
holds the changed instances to 2%. Equivalence is shown by sign-off's own
checks of the ECO database against the base's synthesized netlist and
against the frozen RTL, and by the frozen logic check, which allows only
sizes, buffers, clones and swaps of like pins to differ. The constraints take
the revision's budgets when ``REVISION`` is ``eco``, and give the base's
figures otherwise. The placed database rebuilt with them equals record 010's
byte for byte.

Spare cells
~~~~~~~~~~~

From release 1.2 the base carries spare cells, so that a later functional
change can be made in the metal layers alone. They are placed after global
placement by ``flow/spares.tcl`` (make stage ``spares``), ahead of the clock
tree, in sets of 20 cells.

The count is about 1% of the placed instances. Release 1.1's base placed
67,112 cells, and 32 sets of 20 give 640, 0.95% of that. The mix follows the
logic of the release 1.1 netlist, which has 11,654 ``nand2``, 7,172 ``nor2``,
5,033 ``a21oi``, 4,297 inverters, 2,477 ``o21ai``, 1,258 ``xor2`` and
``xnor2``, and 56 ``mux2``. Its flops are 6,443 scan flops without a reset
(``sedfxtp``, ``sdfxtp``) and 660 with an asynchronous reset (``sdfrtp``),
but the registers of the five control units, where a change of function is
most likely, are almost all ``sdfrtp`` (all 14 of ``dd_regs``, 135 of 137 of
``dd_cfg_port``). Each set therefore holds:

======================  =====  ==========================================================
cell                    count  use
======================  =====  ==========================================================
``nand2_2``             3      simple gates, in the ratio of the netlist
``nor2_2``              2
``a21oi_1``             1      an and-or gate
``o21ai_1``             1      an or-and gate
``xor2_1``              1      counters and compares
``xnor2_1``             1
``mux2_1``              1      a changed selection
``inv_2``               2
``buf_4``               1      a repeater on a long new net
``dlygate4sd3_1``       1      hold repair, since a metal-only change can add no cell
``diode_2``             2      antenna repair, for the same reason
``sdfrtp_1``            2      scan flops with an asynchronous reset
``sdfxtp_1``            1      a scan flop without a reset
``conb_1``              1      the tie of the set's inputs
======================  =====  ==========================================================

Every gate input, the flops' ``D`` and the delay cell's input are tied low,
and the flops' ``RESET_B`` high, by the set's own tie. The outputs are left
open. Gates, ties and tie nets are dont_touch, so that no repair uses, sizes
or removes them. The flops are left free, since the tree builder stops on a
dont_touch sink. They hang on ``clk_core`` before the tree is built, so each
lands on an ungated leaf of its strip group, and those of one set beside
``dd_cfg_port`` on ``clk_cfg``. Their scan enables join the ``scan_en`` tree at
the nearest scan flop, and the chains are stitched through them like any
other flop. A spare flop that is used later keeps its leaf and its place in
its chain, so that neither the tree nor the chains change.

A change of function is made near the unit that it touches, so each control
unit gets a minimum number of sets within 150 um of its anchor, the median of
its registers with a reset. Revision 2 (below) needs nine flops with a reset
and about 24 gates at the input writer, so the writer gets six sets (12
flops with a reset), ``dd_regs`` three, and ``dd_cfg_port``, ``dd_sequencer`` and
``dd_output`` two each. The sets of a unit start on a ring of 40 um round the
anchor. The other 17 sets are shared out over tiles of 250 um in proportion to
the standard-cell area in each (largest remainder), and start at the tile's
centre of cell area. With the other cells locked, the legalizer spreads each
set over the free sites round its start, so the placement of the design is
unchanged. The stage fails if a unit's set ends over 150 um from its anchor,
and reports each set's reach in ``spares.rpt``.

Revision 2 as a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 2 (the interface specification, Revision 2) is taken on both
signed-off layouts in the metal layers alone: ``dedisp_meco`` from the base
and ``dedisp_eco_meco`` from the ECO revision. The base and the ECO revision
stay on revision 1. Revision 2's RTL, model and bench are the patches
``eco/rev2/rtl.patch`` and ``eco/rev2/tb.patch``, which ``eco/rev2.sh``
applies to a copy under ``build/rev2``, and the copy is synthesized there by
``flow/synth.tcl`` unchanged. Its netlist is the reference of the equivalence
check of both metal-only layouts, and the copy's ``design.json`` names their
bench.

The change in gates is ``eco/rev2/patch.v``, a netlist of 86 spare cells
whose ports are nets of the revision 1 layout: 12 ``sdfrtp_1`` (the stall
event, the gap count, its in-run flag, the set pulse and the two sticky
bits), 54 gates of the sets' types, one delay cell on the stall flop's
input for hold, and 15 ``buf_4``: 13 repeat the stall event across the die,
one the set pulse, and one buffers ``spectrum_accepted`` into the writer's
new logic. An output that
replaces a net (``core_rdata[7]`` to ``[9]``, corrected for the STATUS and ID
reads) takes every load of that net, whose driver keeps the revision 1 value.
The stall event is registered at the output registers and crosses the die
once, with a whole cycle, to the sticky bit in ``dd_regs``.

``eco/meco.tcl`` maps each patch cell onto the nearest free spare of its
type, its unit's sets first, aiming from the unit's anchor toward the pins of
its nets; the repeaters are chosen together along a path clear of the
macros, and a last pass trades spares while the squared spans of the nets
fall. The spares' pins are then moved, the nets whose pins changed have their
wires destroyed, and only they are routed again (global routing in its
incremental mode, then detailed routing). Signals route on met1 to met4, so
the wires and vias on via4 and met5, the grid's, are untouched, and the script
checks that they are unchanged. No cell is added, removed, moved or resized,
fill included, and no filler is removed. A net that breaks the antenna rule
gets a free spare diode. ``eco/meco.sh`` then extracts the result and times
every pin of the spares used (``eco/meco_paths.tcl``). The script writes
the spares used and the nets changed as CSV lists. ``make meco_dry`` runs the
mapping alone on the placed base.

Power grid
~~~~~~~~~~

Signals use met1 to met4. The grid has met4 straps in the channels and met5
straps across the whole die, which also feed the macros' met4 rings (``vccd1``
and ``vssd1``). met5 carries nothing else. The static drop is held to 3% of the
supply per rail, 54 mV at 1.8 V, with each SRAM taken as active at 5 mW.

Verification
------------

The reference model gives the expected beats of every pass from the input
spectra, slopes and steps, so the testbench checks every beat exactly. The
testbench is written from the interface specification. Its workload run
streams at the sustained rate with ``m_axis_tready`` high, and reports the
mean cycles per accepted spectrum and the largest latency, which the limits
hold to 64 and 900. An assertion in the RTL checks that no stage-1 write meets
a partial-buffer slot that a running stage-2 pass can read, and another in each
SRAM wrapper that no write meets a read of the same address.

The design is one hardened level, so the sign-off command's flat timing is the
design's own, and no separate flat timing run exists.

Closure
-------

Global route repairs slew, capacitance and timing on global-route estimates,
and antenna diodes go in last. After detailed routing, closure runs four
rounds, each on the extracted wires of the database before it at both
corners, so that a net that one round adds is judged on its own wires in the
next. A round works as follows.

* The driver of every net over 0.45 ns of slew or over its capacitance limit
  is sized up one drive strength at a time, judged on the extracted wires,
  until the net is within 0.45 ns and no input net of the driver gets worse
  than that. The smallest buffers are not used.
* A net that the strongest driver cannot meet is split. Its farther half of
  loads goes behind a ``buf_8`` halfway along a path clear of the macros from
  the driver to their centre (the grid of the clock tree's legs), and its
  antenna diodes, which sit along the old route, are removed once the round's
  antenna repair is done. Halfway on the straight line lay inside P2 for a
  net across it in record 014, legalization put the buffer beside the loads,
  and each later round split the same long wire again.
* Clock nets belong to the tree. A clock driver is sized up only past the
  0.45 ns target, the tree's own bound at every pin, and no clock net is
  split, since a new buffer would put its sinks a level below the others. In
  the first two rounds of the base the tree is balanced once more on the
  round's extraction (Clock tree, Balance).
* Setup is repaired with 30 ps of margin and hold with 80 ps.
* Every cell that the repair left alone is held in place while the new and
  resized cells are legalized. The nets of the changed cells and of their
  neighbours in the row and the rows above and below are routed again.
* Antenna repair runs once, for one iteration, in the round's session. A
  second diode placement on a net that the first had not mended crashed the
  repair (signal 11 in its diode placement), in a second iteration as in a
  second call, in both routed runs of record 014. What the repair leaves is
  mended in up to two sessions of their own (``flow/antenna.tcl``): a
  ``diode_2`` beside each pin that the antenna check reports, legalized with
  every other cell held, and its net routed again. The repair's own check had
  passed a net that the antenna check still failed at another of its pins.
  The sessions name their diodes by the round's folder, so that no round
  takes a name that an earlier round gave.
* The one call also stopped once, in the second base round of record 016,
  on three nets of which one already carried a diode. The round then runs
  again from its input database without ``repair_antennas``
  (``CLOSE_ANTENNA_REPAIR=0``), and every net over the rules goes to the
  sessions of ``flow/antenna.tcl``; a failure of any other kind, or a stop
  in the round run again, ends the stage.

The rounds take their misses from the timer's list of violators, which can
leave out a macro's output pin over its capacitance limit. A last stage
(``flow/capacitance.tcl``) therefore reads the worst pin against its
capacitance limit on the fourth round's extraction, puts a ``buf_4`` beside
the driver of its net for all of its loads, and repeats until the worst pin
is 3% inside its limit, for the difference between closure's extraction and
sign-off's. Only the new nets and those of the cells around each buffer are
routed again.

Closure aims inside sign-off's bars so that the ECO, which works on this
database with the clock tree frozen, starts with room. The ECO reroutes the
131 output nets and, in the router's first passes, the neighbours of every
cell that it adds, so wires that the base has closed change again. In record
010 closure's own extraction read the worst hold at the fast corner as
0.036 ns and sign-off read 0.037 ns, so the base's own figures can be trusted
to a few picoseconds. An ECO round's slack on sky130hd has been seen up to
50 ps from sign-off's, since its new wires are judged before they are
extracted. Hold is therefore repaired to 80 ps at the fast corner, which
leaves about 30 ps after an ECO round's error. Slew is repaired to 0.45 ns, 10% inside
the 0.5 ns bound. The worst slew of record 010, 0.496 ns, was on an SRAM
address net of about 700 um, and a detour of 10% on such a net raises its
slew by about that much. Sign-off's own bars stay the sign-off.

The resizer's own slew repair is not used at closure. Without estimates of its
own it judges the nets that it changes on wire-load models, and it gave a
``clkbuf_1`` 320 um of wire. Extraction uses the kit's maximum and minimum
rules and its via resistances, as the sign-off extraction does.
