Runs
====

Each row is one run of the flow from a clean build folder at 8 threads.
Setup and hold are clk_core at ss_100C_1v60 with the SDC as written (5%
derates, 400 ps setup and 50 ps hold uncertainty), ideal clocks and estimated
parasitics. Area is the placed standard-cell area, taps and repair buffers
included. DRC is not run before routing.

=========  ===========  ==============  ========  ========  ========  ========  ====  ============  =============================
record     commit       stage reached   WNS (ns)  TNS (ns)  hold WNS  overflow  DRC   area (um2)    decided
=========  ===========  ==============  ========  ========  ========  ========  ====  ============  =============================
001        a0d9321      synthesis       n/a       n/a       n/a       n/a       n/a   n/a           FINE_LANES 24 by cell count
002        7bb98d5      RTL (mutants)   n/a       n/a       n/a       n/a       n/a   n/a           both mutant bars pass
003        9e70cfc      global route    -1.62     -1.62     +0.32     0         n/a   629,591       clamp gather missed the period
003        1ab24e7      global route    0.00      0.00      +0.31     0         n/a   627,274       clamp reports registered per lane
004        1ab24e7      clock tree      +0.10     0.00      +0.05     n/a       n/a   n/a           tree breaks clock slew, open
005        ae7484d      clock tree      not kept  not kept  not kept  n/a       n/a   n/a           tree rebuilt, no slew miss
=========  ===========  ==============  ========  ========  ========  ========  ====  ============  =============================

WNS and TNS are those of global route, and for record 004 those of the clock
tree with estimated wires, hold there at the fast corner. Record 002 ran the
bench and mutants only. Record 005 judged the rebuilt tree by its slew and
arrivals, and its timing summary was not kept. At placement the
worst setup slack was
+1.18 ns before and +1.09 ns after the fix of record 003, both on
``s_axis_tlast`` into the input writer at the 6.7 ns budget of the ECO.

Full runs
---------

Each row is a run to GDS followed by ``signoff run`` in full. Record 010
routed the same database as record 009 and differs from it in closure only. Setup is the
worst of func at ss_100C_1v60, hold the worst over both modes at
ff_n40C_1v95 (shift equalled func in every run), with sign-off's own
extraction. TNS is that of setup in
func at ss, 0 wherever the worst slack is positive; record 006 did not keep
it. Overflow is that of global route. Slew misses count pins over 0.5 ns at
ss. Routing ended with no router violation in every run.

======  ========  ======  ========  ========  ======  ========  =======  =======  ====  ====  ========  =======  ========  ==========================
record  commit    setup   TNS       overflow  hold    clk slew  slew     antenna  DRC   LVS   IR drop   power    area      verdict
                  (ns)    (ns)                (ns)    tt (ps)   misses                                  (mW)     (um2)
======  ========  ======  ========  ========  ======  ========  =======  =======  ====  ====  ========  =======  ========  ==========================
006     d694fe8+  -0.487  not kept  0         -6.69   176       1,096    pass     1     pass  not run   not run  657,890   FAIL, 9 checks
007 A   dbae2da   +0.337  0         0         +0.037  189.5     241      3 nets   pass  pass  0.05%     182.3    649,649   FAIL, 4 checks
007 B   c3e713c+  +0.785  0         0         +0.010  189.5     411      pass     pass  pass  0.05%     182.3    648,951   FAIL, 3 checks
008     8e4b7c2   +0.671  0         0         +0.060  87.3      392      pass     pass  pass  0.05%     192.8    669,831   FAIL, electrical only
009     5d628ca   +0.588  0         0         +0.031  86.6      147      pass     pass  pass  0.05%     192.6    669,928   OPEN, electrical
010     0d6ddc7   +0.588  0         0         +0.037  86.6      0        pass     pass  pass  0.05%     192.5    668,312   PASS
011     1574100   +0.652  0         0         +0.081  106.4     0        pass     pass  pass  0.05%     174.3    634,512   PASS
012     1574100   +0.652  0         0         +0.081  106.4     0        pass     pass  pass  0.05%     174.4    634,667   PASS (ECO revision)
013     e127cfd   +0.652  0         0         +0.081  106.4     0        pass     pass  pass  0.05%     174.3    634,512   PASS, release 1.0
013     e127cfd   +0.652  0         0         +0.081  106.4     0        pass     pass  pass  0.05%     174.4    634,667   PASS, release 1.0 (ECO)
014 A   0ac722c   n/a     n/a       0         n/a     n/a       n/a      n/a      n/a   n/a   n/a       n/a      n/a       stopped in closure (crash)
014 B   d9c8500+  +0.845  0         0         +0.083  111.7     1        pass     pass  pass  0.05%     175.2    636,692   FAIL, electrical (1 pin)
014 B   d9c8500+  +0.845  0         0         +0.083  111.7     1        pass     pass  pass  0.05%     175.3    636,877   FAIL, electrical (ECO)
014 B'  0933c9c+  +0.845  0         0         +0.083  111.7     0        pass     pass  pass  0.05%     175.2    636,692   PASS
014 B'  0933c9c+  +0.845  0         0         +0.083  111.7     0        pass     pass  pass  0.05%     175.3    636,866   PASS (ECO revision)
015 C0  0596125   n/a     n/a       0         n/a     n/a       n/a      n/a      n/a   n/a   n/a       n/a      n/a       stopped in closure (path)
015 C1  f89dea1+  +0.864  0         0         +0.082  112.9     0        pass     pass  pass  0.05%     173.5    633,727   PASS; own arrival FAIL
015 C1  f89dea1+  +0.864  0         0         +0.082  112.9     0        pass     pass  pass  0.05%     173.6    633,882   PASS (ECO); arrival FAIL
015 R   eb1999e   C1      C1        0         C1      C1        C1       C1       C1    C1    C1        C1       633,727   layouts = C1, not judged
015 D   fee713c+  +0.839  0         0         +0.082  114.2     0        pass     pass  pass  0.05%     173.5    633,692   PASS, own steps pass
015 D   fee713c+  +0.839  0         0         +0.082  114.2     0        pass     pass  pass  0.05%     173.7    633,847   PASS (ECO revision)
016 S0  dcdd6a1   n/a     n/a       0         n/a     n/a       n/a      n/a      n/a   n/a   n/a       n/a      n/a       stopped in closure (crash)
016 S1  874fb09   +0.756  0         0         +0.081  113.9     0        pass     pass  pass  0.05%     173.5    634,032   PASS; own arrival FAIL
016 S1  874fb09   +0.756  0         0         +0.081  113.9     0        pass     pass  pass  0.05%     173.6    634,191   PASS (ECO); arrival FAIL
016 S2  6f46247   n/a     n/a       0         n/a     n/a       n/a      n/a      n/a   n/a   n/a       n/a      n/a       stopped in closure (by hand)
016 S3  60197a1   +0.790  0         0         +0.083  113.9     0        pass     pass  pass  0.05%     173.7    634,321   PASS, release 1.1
016 S3  60197a1   +0.790  0         0         +0.083  113.9     0        pass     pass  pass  0.05%     173.8    634,476   PASS, release 1.1 (ECO)
017 T1  0d5aa88+  +0.961  0         0         +0.081  114.7     0        pass     pass  pass  0.05%     174.7    641,594   PASS; own arrival FAIL
017 T1  0d5aa88+  +0.961  0         0         +0.081  114.7     0        pass     pass  pass  0.05%     174.9    641,749   PASS (ECO); arrival FAIL
018 U1  8ca0105   n/a     n/a       0         n/a     n/a       1        pass     pass  pass  n/a       n/a      n/a       FAIL, electrical (1 pin)
018 U1  c72dafa   +0.102  0         0         +0.079  130.9     0        pass     pass  pass  0.05%     176.1    645,448   PASS, own steps pass
018 U1  c72dafa   +0.102  0         0         +0.079  130.9     0        pass     pass  pass  0.05%     176.2    645,618   PASS (ECO revision)
======  ========  ======  ========  ========  ======  ========  =======  =======  ====  ====  ========  =======  ========  ==========================

A commit with a plus ran with the working changes that record names. Record
011 is the base with the clock tree built per floorplan group and closure to
margins, and record 012 the ECO revision on it, timed at its own budgets.
Record 013 is release 1.0, one ``make signoff`` of both revisions from a clean
checkout, whose layouts are byte-identical to those of records 011 and 012.
Record 014 rebuilt the clock tree: run A stopped on a crash of the antenna
repair in the last closure round, and run B was resumed from its second
closure round on the scripts of commits ``25293ac`` and ``fbc12a3`` (the
record gives which stage ran on which commit); run B' redid its last closure
round and everything after it on commit ``0933c9c``. Record 015's run C1
ran closure on the script of commit ``eb1999e``, copied in before its first
round; run R, a clean checkout of ``eb1999e``, built both revisions
byte-identical to C1's and its sign-off step was stopped, so its figures are
C1's; run D resumed C1's build at closure on commit ``fee713c``. Record
016's runs S0 to S3 are clean checkouts: S0 stopped on a crash of the
antenna repair in the second closure round, S1 signed off both revisions
and failed the arrival step, S2 was stopped by hand in its second closure
round, and S3 is release 1.1, signed off by ``--release`` runs on both
layouts (the record gives why its sign-off step ran twice); S2 ran at 7
threads. Record 017's run T1 is a development build with the spare sets,
from release 1.1's placement on the flow of ``0d5aa88``; its first closure
round was stopped and run again (the record gives why). Record 018's run
U1 is a clean checkout of ``8ca0105``, whose sign-off failed both revisions
on one pin and was stopped before its own steps; the same build folder was
moved on to ``c72dafa``, where make ran the last two closure stages and
everything after them again. Hold in record 006 is the worst over modes,
-6.69 ns in shift at ss.
