Release 1.1 from clean checkouts: a closure stop, and the delay cells' load on the net above them
=================================================================================================

Runs, at 8 threads for the flow stages unless a run says otherwise, in fresh
clones with an empty build folder and the locked limits beside them:

* S0, commit ``dcdd6a1`` (flow of ``fee713c``, the scripts of record 015's
  run D): ``SIGNOFF_ARGS=--record make signoff`` from a clean checkout. It
  stopped in the second base closure round.
* S0′, a development continuation of S0's build folder in a copy: the
  second round again on the scripts of commit ``874fb09`` with
  ``CLOSE_ANTENNA_REPAIR=0`` (8 threads), then the third and fourth rounds,
  the GDS and the ECO stages at 4 threads. Not judged by sign-off; its
  arrival spread was measured with the arrival step's script on the
  project's own slow-corner extraction of the last round's database.
* S1, commit ``874fb09``: ``SIGNOFF_ARGS=--record make signoff`` from a
  clean checkout.
* S1′, a development run in a copy of S0′: closure from the routed database
  of S0 on the scripts of commit ``6f46247`` (below), at 6 threads.
* S2, commit ``6f46247``, and S3, commit ``60197a1``:
  ``SIGNOFF_ARGS=--record make signoff`` from clean checkouts, side by side,
  S2 at ``NUM_THREADS=7`` and S3 at the default 8.

S0
--

Every stage to detailed routing reproduced the earlier runs where their
inputs were the same: placement, the tree stage and stitching byte-identical
to run R of record 015, the balance stage at 73, 29 and 14 delay cells
against R's 72, 30 and 14 (the sink balance of ``fee713c``), global route
with no overflow, setup at ss +0.114 ns and hold at ff +0.035 ns, the
spread at global route 0.361 ns. Detailed routing took 2,087 s, the first
closure round 991 s (36 hold buffers, 78 delay cells, 50 nets split).

The second closure round stopped on signal 11 inside ``repair_antennas``
(``RepairAntennas::setDiodeLoc``), in its one call with one iteration, on
three nets over the rules: ``u_delay/lane_delay[1]``, which already carried
a diode (``ANTENNA_396``) from an earlier repair, a split net of the round,
and ``clknet_2_2_0_clk_core_middle_west_regs``. Record 014 had seen the
repair stop in a second iteration and in a second call; this was the first
call.

Commit ``874fb09``:

* ``flow/close.tcl`` keeps a marker file while ``repair_antennas`` runs.
  ``flow/close.sh`` runs the round once more from its input database with
  ``CLOSE_ANTENNA_REPAIR=0`` when the session fails with the marker
  standing, which leaves the nets over the rules to the antenna sessions
  (``flow/antenna.tcl``); any other failure, or a failure of the round run
  again, stops the stage. The logic was run against a stand-in for
  ``openroad`` that stops once with the marker (the round ran again and
  passed), that fails without it (the stage stopped, status 1) and that
  stops twice (the stage stopped, status 139).
* The antenna sessions named their diodes ``ANTENNA_session_<session>_<n>``
  in every round, so that a second round's first diode took the name of
  the first round's and ``dbInst_create`` returned NULL (seen when S0's
  second round was run again without the repair). The names now carry the
  round's folder, and a NULL stops the session with the name.

S0′: the second round without ``repair_antennas`` sent the three nets to
one antenna session, which mended all three (none left); the third and
fourth rounds and the ECO revision's stages ran without a stop. The arrival
step's script on the last round's database, with the project's own
slow-corner extraction, read:

::

   FAIL  clock_arrival: 7072 register and sram clock pins of clk_core, spread 0.459 ns
         (bound 0.450 ns), worst tree slew 0.378 ns (bound 0.450 ns), slow.spef

The earliest sink, ``g_stage1[6].u_lane/accumulator[38]`` (a gated
middle-west lane), at 5.378 ns, the latest ``u_delay/lane_delay[147]``
(north-east) at 5.836 ns.

The cause, traced on S0′'s databases
------------------------------------

The earliest sink sits on ``clknet_4_15_0_g_stage1[6].gclk``, one of the 16
leaves under the net ``clknet_0_g_stage1[6].gclk``. On the second round's
own extraction that leaf read 5.460 ns, 0.178 ns behind the round's target
of 5.638 ns, and the net above it drove 16 ``clkbuf_16`` inputs with a slew
of 0.299 ns at their pins. Two things followed:

* The balance left the leaf without a cell. It puts a cell in while the lag
  left is over 0.15 ns, but only a cell of at most the lag plus 0.05 ns;
  its smallest cell, ``clkbuf_2``, gives 0.23 ns, so lags from 0.15 to
  0.18 ns got nothing, against the script's own rule that leaves more than
  0.15 ns behind the target get a cell.
* The round put a ``clkbuf_2`` in front of 8 of the other 15 leaf buffers
  on that net. Each took a ``clkbuf_16`` input off the net, whose slew at
  the remaining pins fell to 0.239 ns, and the arrival at the untouched
  leaf's buffer input fell from 5.089 to 5.033 ns; its sinks ended at
  5.378 ns, 0.082 ns earlier, and the earliest of the tree. Upstream of the
  lane gate the arrivals moved by less than 0.01 ns.

The balance judges each leaf as if its siblings' cells did not change the
net above it. After the last balancing round nothing measures them again.

S1
--

Stage times at 8 threads: synthesis to grid 61 s, placement 453 s, tree
122 s, stitch 39 s, balance 270 s, global route 320 s, detailed route
1,948 s, closure 1,003, 969 (the round run twice, below), 833 and 280 s with
29 to 36 s of extraction before each, GDS and hand-off views 189 s; ECO
stages 921 s. Every stage to detailed routing came out byte-identical to
S0's (the routed database among them), and the first round's balance, hold
repair and splits were S0's (78 delay cells, 36 hold buffers, 50 nets
split). The second round stopped in ``repair_antennas`` as S0's had, ran
again with ``CLOSE_ANTENNA_REPAIR=0``, and one antenna session mended its
three nets; the first and third rounds each left one net to one session,
which mended it, and the ECO revision's round left none. The closure balance added 78 and 46 delay
cells; hold repair added 36 and 15 buffers, to 72 at the tree stage and 2 at
global route. The ECO revision's list reads 63 of 67,068 cells resized (46
of them also moved by legalization), none added, moved alone or removed
(0.094%), and 2 of 1,722 clock nets rewired by the router.

Sign-off of S1 ended in SIGNOFF PASS for ``dedisp`` (29 checks passed) and
``dedisp_eco`` (30). Of the project's own steps the base passed 9 of 10 and
the ECO revision 10 of 11; on both the arrival step failed:

::

   FAIL  clock_arrival: spread 0.459 ns (bound 0.450 ns), worst tree slew 0.378 ns

the figure that S0′'s preview on the project's own extraction had given.
Every other own step passed (the clock-path slew check at 0.3775 ns at ss,
and every deliberate fault caught). Sign-off's figures for the base: setup
at ss +0.756 ns in func and +11.32 ns in shift, hold at ff +0.081 ns (tt
+0.143, ss +0.280), latency 5.310, 2.977 and 1.977 ns at ss, tt and ff,
clock skew figure 0.437 ns, port registers within 0.202 ns of the mean,
clock-pin slew 113.9 ps at tt, clock power 25.02 mW and 173.51 mW in all
(ECO revision 173.63), cell area 634,032 um2 (ECO revision 634,191),
IR drop 0.05%. The tree held 1,066 clock buffers and 612 delay cells, and
hold repair had added 125 buffers (72 at the tree stage, 2 at global
route, 36 and 15 in the first two closure rounds), against 114 in release
1.0.

S1′
---

S1′ ran closure from the same routed database as S1 (S0's, byte-identical)
on the scripts of commit ``6f46247`` (below), at 6 threads. The second
round stopped in ``repair_antennas`` as in S0 and S1 and ran again without
it. The three balancing rounds added 119, 45 and 5 delay cells, and hold
repair 44 and 21 buffers in the first two rounds. On the last round's
database and the project's own slow-corner extraction the arrival step's
script read a spread of 0.352 ns and a worst tree slew of 0.375 ns
(pass); the tree held 1,066 clock buffers and 657 delay cells, and hold
buffers numbered 139 (72, 2, 44 and 21). Closure's own summary read setup
at ss +0.581 ns and hold at ff +0.083 ns. Its GDS was built; its sign-off
was not run, and its build folder was not kept.

The fix, and the two clean runs on it
-------------------------------------

* Commit ``6f46247``, ``flow/clock_balance.tcl``: a cell may pass the lag
  by up to 0.08 ns, so that the smallest serves every lag over 0.15 ns, and
  no cell takes a branch's latest sink past the latest sink of the tree
  (before, a branch could pass it by 0.05 ns). In that commit this applies
  at the tree stage, the balance stage on the global router's wires and
  closure alike.
* Same commit, ``Makefile``: the third closure round balances too
  (``CLOSE_CLOCK_BALANCE=1``), on an extraction that has the second round's
  cells, so that the leaves that those cells moved early are raised.
* Commit ``60197a1`` keeps the finer rule in closure only
  (``balance_fine``, set by ``flow/close.tcl``), and the tree and
  global-route stages on the rule of S0 and S1. The finer rule had been
  measured on the routed tree only (S1′, below); in the stages on estimated
  wires it would build a tree that no run had measured. With the flag
  clear, the rule is S1's term for term, so that those stages are expected
  to come out byte-identical to S1's.

Both commits were built from clean checkouts side by side: S2 on
``6f46247`` at 7 threads and S3 on ``60197a1`` at 8 threads (15 cores in
all).

S2: stopped in closure
----------------------

S2 (``6f46247``, 7 threads) built the tree and the balance on the finer
rule: the tree stage's balance put in 125, 203, 86, 15, 4 and 0 delay cells
over its rounds, the balance stage on the global router's wires 45, 30 and
6 (S1: 73, 29 and 14). At global route it read no overflow, setup at ss
+0.067 ns and hold at ff +0.026 ns (S1 +0.114 and +0.035), the latest sink
5.86 ns against 5.71 ns and a spread of 0.340 ns (S1 0.361). Detailed
routing took 3,749 s and the first closure round 1,816 s (78 delay cells).
It was stopped in the second closure round, once S3's third round had
passed the arrival bound on its own extraction, to free the cores for S3's
release runs; its layouts were not finished or judged.

S3: the release run
-------------------

S3 (``60197a1``, 8 threads). Stage times, beside S2 until its second
closure round: synthesis to grid about 1 min, placement 753 s, tree 257 s,
stitch 69 s, balance 455 s, global route 676 s, detailed route 3,311 s,
closure 1,759, 1,413 (the round run twice, below), 520 and 404 s with 53 to
61 s of extraction before each, GDS 11 s and hand-off views 288 s. The
stages ran 1.7 to 2.1 times as long as S1's at the same thread count, on
the machine of this run and beside S2; the cause was not measured.

The balance stage put in 73, 29 and 14 delay cells, and global route read
S1's figures (no overflow, setup at ss +0.114 ns, hold at ff +0.035 ns,
spread 0.361 ns). Closure then followed S1′: its balance added 119, 45 and
5 delay cells in the first three rounds, hold repair 44 and 21 buffers in
the first two, and the second round stopped in ``repair_antennas`` and ran
again without it, as in S0, S1 and S1′; the antenna sessions mended one net
in the first round and two in the second, and left none. The last round
changed no cell. Closure's own summary read setup at ss +0.581 ns and hold
at ff +0.083 ns. On the third round's database and its own extraction the
arrival step's script read 0.352 ns and 0.375 ns of tree slew (pass), as in
S1′.

``make signoff`` then ran sign-off on both revisions side by side, as
``flow/signoff.sh all`` does. While it ran, ``signoff run --release`` was
started on the base's finished layout in a folder of its own, and for a few
minutes on the ECO revision's too; with three sign-off runs of about 9 to
10 GB each and their routing and DRC tools, the machine's 48 GB ran out and
the kernel's out-of-memory killer ended the ECO revision's sign-off run of
``make signoff`` after its ``frozen`` check (its log ends there; the kernel
log names the process). The ECO revision's ``--release`` run that had
been started was stopped by hand at once, and run again after the base's
had ended. ``make signoff`` itself ended after 4 h 26 min with the base at
10 of 10 own steps (SIGNOFF PASS among them) and the ECO revision at 10 of
11, the sign-off step failed as above and every other step passed.

``SIGNOFF_ARGS=--record make signoff`` was then run once more in the same
clone, with nothing else beside it. Every stage's inputs hashed as before,
so no stage ran again, and only the sign-off step of both revisions ran,
in 56 min. It exited 0:

::

   SIGNOFF PASS dedisp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dedisp_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   base: 10 passed, 0 failed
   eco: 11 passed, 0 failed

and wrote ``runs/signoff.csv``; ``eco/changed_instances.csv`` is the one
that the ECO stages of the first invocation generated.

``signoff run --release`` on the same layouts, each in a folder of its own:

::

   SIGNOFF PASS dedisp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dedisp_eco: 31 passed; not applicable: rebuilt, levels, faults

The project's arrival step on sign-off's slow-corner extraction, on both
layouts:

::

   register and sram clock pins: 7072, earliest 5.490 ns at u_writer/beat_data[28]$_DFFE_PP_/CLK,
     mean 5.606 ns, latest 5.842 ns at u_partial/g_bank[2].u_ram/read_data[31]$_DFF_P_/CLK
   spread 0.352 ns
   worst slew on the clk_core tree 0.375 ns at clkbuf_1_0_0_clk_core_north_east_regs/A, 0 pins over 0.450 ns

Figures, sign-off's (``--release`` runs) unless a row names the project's
step:

==========================================  ==========================  ==========================
figure                                      base                        ECO revision
==========================================  ==========================  ==========================
setup at ss, func and shift                 +0.790, +11.32 ns           +0.790, +11.32 ns
hold at ff (tt, ss)                         +0.083 (+0.132, +0.261) ns  +0.083 (+0.132, +0.261) ns
latency at ss / tt / ff                     5.339 / 2.993 / 1.987 ns    5.339 / 2.993 / 1.987 ns
clock skew figure                           0.336 ns                    0.336 ns
port registers from the mean, ss            0.174 ns                    0.174 ns
clock-pin slew at tt                        113.9 ps                    113.9 ps
arrival spread, tree slew (own step)        0.352, 0.375 ns             0.352, 0.375 ns
clock-path slew at ss (own step)            0.3746 ns                   0.3746 ns
worst slew, capacitance at ss               0.445 ns, 20.8 fF           0.445 ns, 20.8 fF
power, clock power                          173.68, 25.18 mW            173.80, 25.18 mW
cell area, placed cells                     634,321 um2, 67,112         634,476 um2, 67,112
IR drop                                     0.05%                       0.05%
``clk_core`` buffers, delay cells           1,066, 657                  frozen
hold buffers                                139 (72, 2, 44, 21)         no new hold buffer
changed share                                                           62 of 67,112 (0.092%);
                                                                        goal 0.159%
==========================================  ==========================  ==========================

The clock tree's census and the hold buffers were counted on the base's
closed database (the tree from the ``clk_core`` port down, and the
resizer's messages of each stage). The ECO revision resized 62 cells, 45 of
them also moved by legalization, and the router gave 2 of 1,767 clock nets
other wires; the frozen check passed.

Against the targets of the respin: the spread (0.352 ns, at most 0.45),
the tree slew (0.375 ns, at most 0.45), latency at ss (5.339 against
5.693 ns), clock power (25.18 against 25.73 mW), hold at ff (+83 ps, at
least 80) and setup are met. Hold buffers are not: 139 against release
1.0's 114. Closure's balance put 169 delay cells in front of early leaves
on the routed extraction, and hold repair added 44 and 21 buffers in the
first two rounds, against 36 and 15 in S1, whose closure balance added 124
cells and ended at 0.459 ns. The tree stage's 72 were the same in S1 and
S3. Which paths the extra hold buffers serve was not traced.

Not done
--------

* S2's tree (the finer rule at every stage) was not routed to the end or
  judged; its global-route spread of 0.340 ns is its only comparable figure.
* S1′'s layouts were not signed off; S3 repeats its closure at 8 threads and
  its figures match S1′'s on the project's own extraction.
* The cause of the second round's stop in ``repair_antennas`` inside the
  tool was not traced beyond the nets it stopped on.
* The hold buffers that closure's balance brings were not traced to paths,
  and no attempt to bring them under 114 was made on this tree.
* ``make proofs`` on ``60197a1`` (a clone of its own) proved 5 of 6 and
  left ``lane_control lane_gate_scan_inverted`` undecided at its 20-minute
  limit, once beside the sign-off runs and once alone (1,204 s); the RTL
  and the proofs are unchanged since release 1.0. The cause was not
  traced. ``make proofs_fault`` rejected 8 of 8 faults in 146 s.
