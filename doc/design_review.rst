Design review
=============

The plan was read against the requirements for ordinary operation, for limits,
errors and mode changes, and for budgets. Each finding below had a failing
case worked through the plan, and each is covered by a testbench run or a flow
run. Runs are named by their testbench plusargs or by their make target.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With stage-1 pass ``p`` waiting for stage-2 pass ``p-2`` to end, pass
       ``p`` is due 9 cycles before that pass can end, so every pass loses
       about 9 cycles and the input falls below one spectrum in 64 cycles.
     - serious
     - Stage 1 waits only until stage-2 pass ``p-2`` has at most 64 cycles
       left. Pass ``p`` overwrites samples read only by stage-2 pass ``p-4``
       and older, so one pass of margin remains.
     - ``+test=workload`` (spectrum_cycles at most 64), and the RTL assertion
       that no stage-1 write meets a slot that a running stage-2 pass reads
   * - 2
     - Sample ``4q`` waits for spectrum ``4q+3``. At one spectrum in 128
       cycles the latency is about 930 cycles, over the 900 limit.
     - serious
     - None in the tile, because the four-sample pass fixes the wait. The
       interface specification states the bound ``3P + 600`` and the README
       lists the slow-rate case as open for the top level.
     - ``+test=workload`` (latency_cycles), ``+test=slow`` at 100 and 128 cycles a
       spectrum (checks the stated bound and prints slow_latency_cycles)
   * - 3
     - The run bit set again during the wind-down restarts the numbering, and
       the new pass 0 writes over partials that the last passes of the old run
       still read.
     - moderate
     - A set run bit takes effect only once STATUS.RUNNING is 0, and STEP and
       slope refusals follow STATUS.RUNNING.
     - ``+test=winddown +seed=116`` sets the run bit once at each offset
       from 19 cycles before the boundary to 24 cycles after the point where
       a stored set starts the next run (523 offsets), and again at each of
       the 13 offsets around the fall of STATUS.RUNNING in runs that send
       beats, and checks every beat of both runs. The spectra are moved by
       whole cycles so that each offset meets a ``clk_cfg`` edge, so every
       offset is reached whatever the seed.
   * - 4
     - A reset of one domain alone changes the write enable into the core's
       registers inside a ``clk_core`` setup window, or clears the flop that
       drives ``cfg_ack`` at any phase of ``clk_cfg``, and two flops released
       a cycle apart read as a toggle.
     - moderate
     - Each reset reaches the other domain through a synchronizer as a
       peer-in-reset level, which clears that half of the handshake and holds
       ``cfg_ack`` low. The minimum reset length covers both synchronizers.
     - ``+test=resets`` (each reset alone at its minimum length in each cycle
       of a transfer, then an access in the first cycle after it)
   * - 5
     - Port 1's address pins are on the east side near the south end and on
       the south edge, so a window address made in the north strip runs 330
       to 417 um down the row-B gaps.
     - minor
     - Each port-1 address register sits at its macro's south-east corner,
       and those nets are counted in the gaps' track budget.
     - the floorplan check script holds pin sides to the LEF, and the global
       route at placement reads the overflow in the row-B gaps
   * - 6
     - An SRAM ``dout`` pin drives at most 27.6 fF, so a read register more
       than about 100 um away breaks the pin's capacitance limit.
     - minor
     - The read register sits within about 100 um of its macro pins.
     - the sign-off command's electrical check on the routed design, which
       passes with the worst read pin at 21.1 fF (record 010)
   * - 7
     - Row A listed with "R0" among its macros reads as six 256x32 macros,
       2879 um of macro in a 2910 um core.
     - minor
     - Row A is five macros, all in orientation R0.
     - the floorplan check script counts the macros and their orientations
   * - 8
     - Spectra every 64 cycles, then ``m_axis_tready`` low once for 220
       cycles. Stage 2 falls about 190 cycles behind and, at 256 cycles a pass
       against 256 a pass, never catches up, so every later beat leaves after
       about 935 cycles with no backpressure present.
     - serious
     - The stage-1 interlock of finding 1 also holds the input while stage 2
       is more than 64 cycles late, so stage 2 returns to its nominal lag.
     - ``+test=stall`` measures the latency of beats whose spectra arrive
       1,024 cycles or more after the stall
   * - 9
     - ``rst_cfg_n`` alone clears the request toggle to 0 while both toggles
       are 1. If the toggle crosses before the peer-in-reset level, the core
       performs a phantom request from the held fields. The mirror case gives
       a ``cfg_ack`` for a write that was never performed.
     - moderate
     - Each toggle passes one flop more than the peer-in-reset level, and is
       acted on only while that level is low.
     - ``+test=resets +seed=9 +sync_jitter`` and
       ``+test=resets +seed=12 +sync_jitter``, with the reset edges swept
       against both clocks and the slope index and contents read back after
       each reset. The bench is
       built with ``DD_SYNC_JITTER``, under which the first stage of each
       ``dd_sync`` takes a sampled change a cycle late at random, about half
       of the time, and the run prints the count. A write acknowledged during
       a core reset must have been performed before it. Because each late
       stage delays its crossing by a cycle, these runs hold an access to the
       14 cycles and the reset window to the three cycles that the interface
       specification gives for late settling.
   * - 10
     - ``rst_core_n`` alone after beats 0 to 12 of a spectrum leaves beat 13
       offered. The writer takes it as beat 0, and every later spectrum is
       stored rotated by 104 channels.
     - serious
     - An early ``s_axis_tlast`` discards the partial spectrum and restarts at
       beat 0, and a missing one on beat 31 discards that spectrum and every
       beat through the next ``s_axis_tlast``. FRAMING is set in both cases.
     - ``+test=realign``, and ``+test=framing`` for both misplaced cases

ECO revision
------------

The plan's ECO section was read against the requirements alone, with the
rest of the plan for context, and broken with the cases below. Runs are named
by their make target or sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The ECO repairs the moved nets on estimates laid over the base's
       extraction and is not timed again before sign-off. A hold path
       repaired to 0 to 40 ps on estimates can read 10 to 50 ps short at
       sign-off.
     - serious
     - A closure round on the ECO database's own extraction follows the ECO
       stage, with the base's targets (80 ps of hold, 0.45 ns of slew) and
       registers and clock nets held. The base is closed to the same
       targets, so what that round repairs is what the change broke.
     - ``make eco``, stage ``eco_close``, and ``signoff run
       signoff/dedisp_eco.toml``
   * - E2
     - The router reroutes clock leaf wires beside changed cells, and a
       resized output register changes its leaf's load, so port registers
       can move against the mean arrival.
     - serious
     - Registers and clock nets are held through every repair of the ECO, so
       no register is resized or moved, and no clock net is repaired. The
       router may still reroute a clock wire, and the changed-instance list
       counts the clock nets whose wires changed. Sign-off's port-skew, hold
       and clock-slew checks judge the result.
     - ``signoff run signoff/dedisp_eco.toml`` (port skew, slack),
       ``make eco_changes``
   * - E3
     - Removals, pin swaps and clones are not counted, and "moved" is not
       defined, so the 2% share is ambiguous.
     - serious
     - The share counts every instance added, removed, resized or moved
       (origin or orientation), diodes included and fill and taps aside,
       against the base's placed standard cells. Buffer removal is off in
       every repair. Sign-off's frozen logic check allows sizes, buffers,
       clones and swaps of like pins, and nothing else.
     - ``make eco_changes``, the goal ``changed_cells_pct`` of
       ``signoff/dedisp_eco.toml``
   * - E4
     - Diodes that the base put on the output nets stay connected after the
       wires are destroyed, so the new route returns to them.
     - moderate
     - The ECO removes the antenna diodes of every moved net before it routes
       them, counts them as removed, and lets antenna repair add what the new
       routes need.
     - ``make eco``, ``signoff run signoff/dedisp_eco.toml`` (antenna)
   * - E5
     - Fill occupies every free site, so with the other cells LOCKED new
       cells have nowhere to legalize.
     - moderate
     - Fill is removed before any edit and placed again after antenna repair.
     - ``make eco``
   * - E6
     - The frozen table leaves out the places of flops and macros.
     - moderate
     - Macros are FIXED in the floorplan and registers are held through the
       ECO. The frozen table keeps the clock tree (its cells, places and
       sinks), so a moved register or clock cell fails it.
     - ``signoff run signoff/dedisp_eco.toml`` (frozen, macros)
   * - E7
     - "Unchanged order" has two readings on the new edge, and no check
       holds the pins to either.
     - moderate
     - The order is by distance from the north-east corner, the corner that
       the bus turns, so the bus keeps its sequence from the registers to
       the pins without crossing itself. The interface specification states
       it, and the routed floorplan check of the revision fails on a pin off
       the north edge or out of that order.
     - ``make eco_routed`` (pin side and order, with its deliberate fault)
   * - E8
     - The reference for the budgets and the 500 ps port skew is not
       defined for the revision.
     - moderate
     - As in the base, the budgets count from sign-off's mean clock arrival
       at the registers, taken at each corner and mode on the database
       under test, and the port registers must lie within 500 ps of it.
     - ``signoff run signoff/dedisp_eco.toml`` (port skew)
   * - E9
     - Output load and input drive are not stated for the revision.
     - moderate
     - Both revisions take a ``buf_4`` driver and 10 fF on every port, as the
       interface specification gives.
     - ``signoff run signoff/dedisp_eco.toml`` (electrical)
   * - E10
     - The claim that the base needs nothing more rests on record 010's
       tree, at the slow corner only.
     - moderate
     - The trial is repeated on each new base, with ``s_axis_tready``
       included, at ss. The ECO stage reports the same ports at ss (setup)
       and ff (hold), and sign-off times every corner and mode.
     - ``make eco_trial`` on record 011 and the ECO stage's port report
       (record 012)
   * - E11
     - The ECO's layer limits and where its budgets live are not stated.
     - minor
     - The ECO sources the base's flow settings (signals on met1 to met4),
       and the constraints take the revision's budgets when ``REVISION`` is
       ``eco``. The base's constraints are unchanged for ``REVISION=base``,
       and the placed database rebuilt with them equals record 010's byte
       for byte.
     - ``make eco``, the frozen and sdc checks of sign-off
   * - E12
     - 131 port buffers cannot sit under a 120 um span of pins.
     - minor
     - The port buffers are not moved under the pins. They stay where the
       base placed them, and the ECO sizes up or buffers each moved net
       until its estimated slew is within 0.40 ns.
     - ``make eco``, ``signoff run signoff/dedisp_eco.toml`` (electrical)

Release 1.2
-----------

The plan's sections on spare cells and on revision 2 as a metal-only change
were read against the requirements, the interface specification and the
release 1.1 layouts, and broken with the cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Holding via3 to met5 cannot be kept. Revision 2 adds loads to nets
       routed on met4 (``m_axis_tready``, ``m_axis_tvalid``, the core reset,
       ``core_wdata[7]`` and ``[8]``), rerouting a changed net destroys its
       via3 and met4 shapes, the router also moves neighbours, and a held
       via3 sits on met3 that may move.
     - serious
     - Only via4 and met5 are held, which carry the grid and belong to the
       top level. The change may use met1 to met4, and the changed masks are
       listed.
     - ``signoff run signoff/dedisp_meco.toml`` and
       ``signoff/dedisp_eco_meco.toml``, check frozen with the held layers,
       and its ``nets_rerouted`` figure
   * - R2
     - Spares spread only in proportion to cell area leave the input writer
       about 4 cells, ``dd_regs`` about 5 and ``dd_cfg_port`` about 8, while
       SLOW alone needs about 9 flops and 16 gates (24 as written).
     - serious
     - Each control unit gets a minimum number of sets within 150 um of its
       anchor (six at the writer), and the rest are spread by area.
     - ``make meco_dry`` (the mapping on the placed base, with each mapped
       cell's distance from its unit), and the test command's ``spares`` and
       ``spares_fault`` steps
   * - R3
     - A sticky STALLED bit at the output needs two die-crossing nets, the
       clear out of the south strip and the bit back to the read mux, each
       about 1.7 mm, and no cell can be added as a repeater or a diode.
     - serious
     - Only the stall event is registered at ``dd_output``, in one spare
       flop, and the sticky bit and its clear stay in ``dd_regs``, so one net
       crosses with a whole cycle. Each set holds antenna diodes, a buffer
       and a hold delay cell.
     - slack and antenna checks of both metal-only layouts, and
       ``+test=stall`` (a clear made inside a 2,500-cycle stall must leave
       STALLED at 1)
   * - R4
     - Sign-off's bench fails on the revision 2 layouts, since its identity
       read expects revision 0x01 and its STATUS checks expect bits 7 and 8
       at 0, and the rtl check reads the design's own Verilog.
     - serious
     - Revision 2's RTL, model and bench changes are patches in ``eco/rev2``
       that make applies to a copy, and the metal-only configurations name
       that copy's ``design.json`` and its synthesized netlist.
     - ``signoff run`` of both metal-only configurations (bench, coverage,
       mutants, equiv, rtl), and the test command's ``function_rev2`` step
   * - R5
     - Software clears STALLED after a stall in mid-run, and both bits read 0
       at the end although beats within 1,024 cycles of the stall were not
       bounded.
     - moderate
     - The interface specification states the use: both bits are cleared
       before RUN is set and read once RUNNING has fallen.
     - ``+test=stall`` (a clear after a 220-cycle stall, both bits clear at
       the end with a latency over 900 cycles, and the beats from 1,024
       cycles after the clear held to 900)
