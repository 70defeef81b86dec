Release 1.1 attempted: the tree's clock power taken back, one sink spread over the bound
=========================================================================================

Runs, all at 8 threads for the flow stages and 7 per revision for
``flow/signoff.sh all``, in fresh clones with an empty build folder and the
locked limits beside them:

* C0, commit ``0596125`` (the tree of run B of record 014):
  ``SIGNOFF_ARGS=--record make signoff`` from a clean checkout. Every stage
  to global route came out byte-identical to run B's. It stopped in the
  first closure round: closure's split-buffer path (``leg_path``) found no
  path clear of the macros, since the far loads' centre of a net with loads
  on both sides of P3 lay inside P3. Runs B and B' had never run the first
  two closure rounds on the path code, which came after them.
* C1, commit ``f89dea1`` (the tree below): ``SIGNOFF_ARGS=--record make
  signoff``, with closure's script of commit ``eb1999e`` (the path between
  the points clear of the macros nearest to its ends) copied into the clone
  during detailed routing, before the first closure round. A development
  run.
* R, commit ``eb1999e``: ``SIGNOFF_ARGS=--record make signoff`` from a clean
  checkout. Both revisions' databases and GDS came out byte-identical to
  C1's (base ``close`` database and GDS, ECO ``eco_close`` database and GDS,
  ``eco/changed_instances.csv``). Its ``flow/signoff.sh all`` was stopped a
  minute in, to free the machine, since its layouts are C1's; sign-off and
  the own steps were therefore run on these layouts once, in C1.
* D, commit ``fee713c``: C1's build resumed at closure with ``make -o
  build/dedisp/route/dedisp.odb signoff`` (the balance on each leaf's
  earliest and latest sink, below): four closure rounds, GDS, hand-off
  views, the ECO revision and ``flow/signoff.sh all``. A development run.

Release 1.1 is not made: the candidate (R, built as C1) signs off both
revisions with SIGNOFF PASS but fails the project's arrival step at
0.460 ns against 0.45 ns, on both layouts. Run D, on the fix, signs off both
revisions, passes every own step and meets every target of the tree; it is
a development run resumed at closure, not one ``make signoff`` from a clean
checkout, and ``signoff run --release`` was run on none of these layouts.

The tree's clock power
----------------------

Run B (record 014) met the spread and tree-slew targets but drew 26.59 mW of
clock power over the workload against release 1.0's 25.73 mW. Sign-off's
power table of run B' by cell: the tree builder's 426 inner ``clkbuf_16``
drew 9.96 mW (5.52 mW inside the cells), its 254 leaf ``clkbuf_16`` 5.97 mW
(3.35 mW inside), the 588 ``clkbuf_2`` delay cells 2.03 mW against 0.95 mW
for release 1.0's 259. Two causes, two fixes:

* The leaves drive at most 20 sinks within 60 um, about 70 fF, for which a
  ``clkbuf_16`` is more than the slew needs. The leaf clusters now take
  ``clkbuf_8``, and a ``clkbuf_8`` whose clock pins see more than 0.17 ns of
  slew at ss on placement estimates is made a ``clkbuf_16``: the slew at tt
  was 0.58 to 0.69 times that at ss over the tree's clock pins, so the kept
  leaves stay near 0.11 ns at tt against sign-off's 150 ps.
* The balance raised every early branch to the 95th percentile of all
  leaves, which sat 0.10 to 0.13 ns before the latest leaf on the global
  router's wires and the routed extraction, so most leaves got a cell
  although the 0.45 ns bound needs only those more than 0.45 ns before the
  latest raised. The target is now 0.20 ns before the latest leaf, so leaves
  end within about 0.35 ns of it.

Attempts on run B's placement (the placed database of record 014, identical
in every run since), judged at the tree stage on placement estimates;
``flow/tree_power.tcl`` gives the tree cells' power and the worst clock-pin
slew at tt, the tree stage's arrival report the latest clock pin and the
spread at ss. Attempts 1 to 3 balanced to 0.22 ns before the latest leaf:

=====  ===========================================  ======  ==========  ======  ======  =====  ==================
try    tree                                         power   clock-pin   latest  spread  delay  result
                                                    (mW)    slew tt     (ns)    (ns)    cells
                                                            (ns)
=====  ===========================================  ======  ==========  ======  ======  =====  ==================
run B  ``clkbuf_16`` throughout, 95th percentile    24.21   0.113       5.765   0.338   296    clock power missed
1      ``clkbuf_8`` leaf clusters                   22.49   0.177       5.766   0.304   454    clock-pin slew
2      ``clkbuf_8`` throughout                      20.86   0.167       6.006   0.271   374    clock-pin slew,
                                                                                                0.24 ns later
3      ``clkbuf_8`` inner levels, ``clkbuf_16``      23.03   0.150       6.002   0.275   378    clock-pin slew
       leaf clusters                                                                            (8 pins at 150 ps)
4      3, every driver of clock pins made           not     not kept    6.021   0.277   372    0.2 mW over run B
       ``clkbuf_16`` (224 inner buffers), 0.20 ns   kept                                        by a first count,
       target                                                                                   stopped
5      1, ``clkbuf_8`` leaves made ``clkbuf_16``    22.78   0.111       5.818   0.331   372    kept: runs C1, R
       over 0.17 ns at ss (67), 0.20 ns target
=====  ===========================================  ======  ==========  ======  ======  =====  ==================

Try 4 ran in a clone of commit ``533634b`` that was stopped in its balance
stage; its tree power came from a first count that took every ``clkbuf``
cell of the design by master, data-path buffers among them, and is not
comparable with the column. In try 3 the small gated trees hang registers on
inner buffers, so that most of the inner ``clkbuf_8`` drive clock pins, and
try 4 had to make 224 of them ``clkbuf_16`` again. At global route, try 5's
tree reads 21.98 mW against run B's 23.52 mW, with the spread at 0.361 ns
(0.359 ns), the latest clock pin at 5.719 ns (5.754 ns), setup at ss
+0.114 ns (+0.061 ns) and hold at ff +0.035 ns (+0.036 ns), no overflow, and
2 hold buffers at global route (7) after 72 at the tree stage (70).

Runs C1 and R
-------------

Stage times of R at 8 threads: synthesis to grid 53 s, placement 449 s, tree
120 s, stitch 32 s, balance (three rounds of 72 to 73, 29 to 30 and 14
cells) 274 s, global route 332 s, detailed route 2,186 s, closure 1,100,
577, 253 and 341 s with 31 to 43 s of extraction before each, GDS and
hand-off views 226 s; ECO stages 911 s. Global route had no overflow. The
closure balance added 94 delay cells in the first round and 29 in the
second, against 65 and 100 in run B; hold repair added 25 and 3 buffers.

Sign-off (C1's ``flow/signoff.sh all``): **SIGNOFF PASS** for ``dedisp``
(29 passed) and for ``dedisp_eco`` (30 passed, the frozen check and the 2%
goal among them):

::

   SIGNOFF PASS dedisp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dedisp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Own steps: 9 of 10 on the base and 10 of 11 on the revision passed. The
arrival step failed on both:

::

   FAIL  clock_arrival: 7072 register and sram clock pins of clk_core, spread 0.460 ns
         (bound 0.450 ns), worst tree slew 0.380 ns (bound 0.450 ns), ss_100C_1v60.spef

Scan shift, four-state, gate faults (3 of 3 caught), the arrival step's
fault, clock-path slew at every corner and mode (worst 0.380 ns at ss) and
its fault, the routed floorplan check and its fault passed, and on the
revision its pin fault.

The miss is the balance's own. It balanced each leaf by the mean arrival of
its sinks: before its last closure round the leaf means lay from 5.405 to
5.838 ns, and the round left them within about 0.35 ns, but the sinks at
sign-off lay from 5.380 ns (``g_stage1[4].u_lane/accumulator[8]``, a gated
middle-west lane) to 5.840 ns (``u_partial/g_bank[2].u_ram/read_data[31]``,
north-east). The leaf means hide the spread of the sinks within a leaf,
and a target 0.20 ns before the latest leaf mean left no room for it; how
much of it the ``clkbuf_8`` leaves add was not measured. Commit ``fee713c`` balances on each leaf's earliest
sink against a target 0.20 ns before the latest sink of the tree, and caps
each branch by its latest sink. On placement estimates and on the global
router's wires the sinks of a leaf arrive within a few picoseconds, and the
tree and balance stages came out as R's (the tree stage's database
byte-identical, the balance stage inserting 73, 29 and 14 cells); it
differs on the routed extraction.

Run D
-----

Closure on commit ``fee713c``: 951, 596, 334 and 277 s at 8 threads.
The balance added 78 delay cells in the first round and 50 in the second;
before the second, the sinks lay from 5.413 to 5.848 ns on closure's own
extraction, and after it, on the next round's extraction, within 0.402 ns.
Hold repair added 27 and 2 buffers. The ECO revision's list reads 62 of
66,995 cells resized (45 of them also moved by legalization), none added,
moved alone or removed (0.093%), the goal 0.160%, and 4 of 1,726 clock nets
rewired by the router.

``runs/015-base.png`` is run D's routed base, drawn by its last closure
round.

Sign-off: **SIGNOFF PASS** for ``dedisp`` (29 passed) and for
``dedisp_eco`` (30 passed, the frozen check and the 2% goal among them).
Every own step passed, 10 of 10 on the base and 11 of 11 on the revision:

::

   pass  clock_arrival: 7072 register and sram clock pins of clk_core, spread 0.402 ns
         (bound 0.450 ns), worst tree slew 0.381 ns (bound 0.450 ns), ss_100C_1v60.spef

Figures
-------

Sign-off's own figures and extraction, the arrival step on sign-off's
slow-corner SPEF and its tree census; release 1.0 from record 013 (the
arrival step and census as record 014 ran them on record 013's layouts),
run B' from record 014. Hold buffers count those that the tree stage, global
route and closure inserted.

==========================================  ============  ============  ============  ============
figure                                      release 1.0   run B'        C1 = R        D
                                            (013)         (014)         (015)         (015)
==========================================  ============  ============  ============  ============
clk_core buffers, delay cells (census)      1,068, 270    1,081, 604    1,066, 611    1,066, 616
latency at ss, ns                           5.693         5.324         5.319         5.330
latency at tt / ff, ns                      3.198 /       2.989 /       2.981 /       2.987 /
                                            2.120         1.990         1.980         1.984
arrival spread at ss (arrival step), ns     0.977         0.375         0.460         0.402
sign-off's clock skew figure, ns            0.930         0.357         0.438         0.383
port registers from the mean, ns            0.332         0.169         0.190         0.185
hold buffers                                114           96            102           103
clock power over the workload, mW           25.73         26.59         25.03         25.05
total power, mW                             174.27        175.18        173.52        173.53
setup at ss (func), ns                      +0.652        +0.845        +0.864        +0.839
hold at ff, ns                              +0.081        +0.083        +0.082        +0.082
worst clk_core tree slew at ss (arrival     0.464         0.370         0.380         0.381
step), ns
clock-path slew at ss (own check), ns       0.463         0.370         0.380         0.381
clock-pin slew at tt (sign-off), ps         106.4         111.7         112.9         114.2
standard-cell area, um2                     634,512       636,692       633,727       633,692
ECO changed share (list / goal)             0.093% /      0.095% /      0.093% /      0.093% /
                                            0.160%        0.163%        0.160%        0.160%
ECO stage, ss: ``m_axis_tready``,           +0.745,       +1.130,       +1.241,       +1.215,
outputs, ``s_axis``, ns                     +4.669,       +4.132,       +4.160,       +4.185,
                                            +0.464        +1.261        +1.209        +1.157
sign-off, own steps                         PASS, all     PASS, all     PASS;         PASS, all
                                                                        arrival FAIL
==========================================  ============  ============  ============  ============

Against the targets of the tree: run D meets all of them, the spread
(0.402 ns) and the tree slew (0.381 ns) inside 0.45 ns, latency, hold at ff
(at least 80 ps), setup, hold buffers (103 against 114) and clock power
(25.05 mW against 25.73 mW) no worse than release 1.0. Its clock power is
1.54 mW under that of run B', on 12 more delay cells: the leaves' ``clkbuf_8`` took
it back, the balance to the bound did not cut the count of delay cells. The
C1 column is also R's, whose layouts are C1's byte for byte.

Not done
--------

* Release 1.1 is not made. Run D's closure, GDS, hand-off views, ECO
  revision and sign-off ran on commit ``fee713c``, but its database up to
  detailed routing is C1's, built on ``f89dea1``, whose scripts up to
  detailed routing are those of ``fee713c`` except ``flow/clock_balance.tcl``:
  the tree and balance stages on ``fee713c`` were run again in a copy and came
  out as R's (the tree stage byte-identical, the balance stage's rounds at 73,
  29 and 14 cells against 72, 30 and 14), and global route and detailed
  routing were not run on ``fee713c``. One ``SIGNOFF_ARGS=--record make
  signoff`` from a clean checkout of ``fee713c`` or later, and ``signoff run
  --release`` on both revisions, remain.
* Run R's ``flow/signoff.sh all`` was stopped a minute in; its layouts were
  judged only as C1's, byte-identical.
* Try 4's tree power was counted with the first form of the estimate, not
  with ``flow/tree_power.tcl``.
* The margin of the spread is 48 ps at sign-off; the balance's 0.20 ns is
  reasoned from the bound, not swept.
