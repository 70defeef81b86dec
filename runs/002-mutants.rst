Mutants at 24 fine lanes
========================

Run: ``signoff run signoff/dedisp.toml --only lock,design,bench,coverage,mutants -j 8``
on the RTL with 24 fine lanes, after the long-stall phase was added to
``test=stall``. It took 179 s for the mutants at 8 cores.

::

   PASS  coverage     3 of 3 items passed, 26 s
   PASS  mutants      2 of 2 items passed, 179 s
         note: survivor 2 (all): rtl/dd_clock_gate.sv:8: g_fine[0].u_gate.scan_en inverted at pin SCE of g_fine[15].u_gate.u_cell
         note: survivor 17 (all): rtl/dd_sequencer.sv:310: u_seq.select_active is never reset
         note: survivor 24 (all): rtl/dd_delay_gen.sv:183: u_delay.offset_coarse[2] stuck at 0 in 'if (fetch) begin' ...
         note: survivor 94 (control): rtl/dd_sequencer.sv:134: '!writer_lead[7] && ...' stuck at 1 in 'assign history_allow = ...'

Both bars pass. The first baseline of this check failed before any mutant was
drawn: the RTL as the check reads it stored no STEP write, because the step
registers were written through a variable part-select that became a ``$bwmux``
cell. Verilator's reading was right. The registers are now written through
constant part-selects, and the baseline passes.

Survivors
---------

Each survivor was read against the RTL. None was shown to change a port, and
none was proved equal either, since the proof did not finish on this design.
They stay listed, and the design was not changed for them.

=========  =====================================================================
survivor   reading
=========  =====================================================================
2          The gate of fine lane 15 then passes every clock edge. The lane's
           accumulators still load only under ``add_enable``, and its select
           registers are refreshed before every add, so only power changes.
17         ``select_active`` enables the lanes' clock gates and the select
           registers. Left set through a reset, it keeps the lane clocks on,
           while ``add_enable`` is reset, so no accumulator changes.
24         ``offset_coarse`` is read only in the cycle after ``fetch``, when it
           holds the fetched value. The mutant changes the value it holds in
           the later cycles, which nothing reads.
94         The writer's first condition (stage-1 pass ``G-2`` past channel 224)
           looks implied by the second (stage-2 pass ``G-3`` past step 48),
           because stage 2 cannot reach step 48 of pass ``G-3`` until about 200
           cycles after stage-1 pass ``G-2`` has started, and from there the
           writer, at four channels a cycle, cannot overtake the reads before
           channel 255. The long stall in ``test=stall`` holds the input at
           this interlock and passes with the mutant in place.
=========  =====================================================================

The argument for survivor 94 is a reading of the sequencer, not a proof.
