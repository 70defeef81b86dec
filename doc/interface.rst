Interface of the dedisp tile
============================

The tile accepts 256-channel, 8-bit spectra on an AXI4-Stream slave, forms
8 coarse DMs times ``FINE_LANES`` fine DMs of 16-bit sums, and sends them on an
AXI4-Stream master. Slopes, steps, control and status are reached through a
four-phase request and acknowledge port on ``clk_cfg``. ``FINE_LANES`` is 24 in
this build. Everything below is stated for a general ``FINE_LANES`` (24, 32
or 40), and ``F`` stands for it.

Ports
-----

========================  =========  ===========  ============================================================
port                      direction  clock        function
========================  =========  ===========  ============================================================
``clk_core``              in                      core clock, 75 MHz
``rst_core_n``            in         async        core reset, active low
``clk_cfg``               in                      register-port clock, 25 MHz, asynchronous
``rst_cfg_n``             in         async        register-port reset, active low
``s_axis_tdata[63:0]``    in         clk_core     eight channels of one spectrum
``s_axis_tvalid``         in         clk_core     beat offered
``s_axis_tlast``          in         clk_core     last beat of a spectrum (beat 31)
``s_axis_tready``         out        clk_core     beat accepted when high with tvalid
``m_axis_tdata[127:0]``   out        clk_core     eight 16-bit sums
``m_axis_tvalid``         out        clk_core     beat offered
``m_axis_tlast``          out        clk_core     last beat of a pass
``m_axis_tready``         in         clk_core     beat taken when high with tvalid
``cfg_req``               in         clk_cfg      request, four-phase
``cfg_we``                in         clk_cfg      1 for a write, 0 for a read
``cfg_addr[7:0]``         in         clk_cfg      word address
``cfg_wdata[31:0]``       in         clk_cfg      write data
``cfg_ack``               out        clk_cfg      acknowledge, four-phase
``cfg_rdata[31:0]``       out        clk_cfg      read data, valid while ``cfg_ack`` is high
``test_mode``             in         static       1 gives the tester direct control of both resets
``scan_en``               in         static       scan shift enable, also the clock gates' test enable
``scan_in[8:0]``          in         scan         chain inputs, chains 0 to 7 on clk_core, 8 on clk_cfg
``scan_out[8:0]``         out        scan         chain outputs
========================  =========  ===========  ============================================================

In functional use ``test_mode`` and ``scan_en`` are held at 0. Every output is
driven by a register, except ``scan_out`` in shift mode.

Pin sides and budgets
~~~~~~~~~~~~~~~~~~~~~

The tile ships in two revisions that differ only in the side of the DM output
bus and in two budgets. Budgets are the input and output delays that the top
level may use at ``clk_core``'s 13.333 ns period, counted from the mean clock
arrival at the tile's registers, with a ``sky130_fd_sc_hd__buf_4`` driving each
input and 10 fF on each output.

====================================  ==========  ==================  ==========  ==================
interface                             base side   base budget         ECO side    ECO budget
====================================  ==========  ==================  ==========  ==================
spectrum input ``s_axis_*``           west        5.3 ns in and out   west        6.7 ns in and out
DM output ``m_axis_*``                east        5.3 ns in and out   north       7.1 ns in and out
register port ``cfg_*``               south       18 ns on clk_cfg    south       18 ns on clk_cfg
clocks, resets, ``scan_*``,           south       40% of the period   south       40% of the period
``test_mode``
====================================  ==========  ==================  ==========  ==================

The DM output bus is the sequence ``m_axis_tvalid``, ``m_axis_tlast``,
``m_axis_tready``, ``m_axis_tdata[0]`` to ``m_axis_tdata[127]``, 131 pins. In
the base it runs south along the east edge from the north-east corner, and in
the ECO revision it runs west along the north edge from the same corner, so
in both the first pin of the sequence is the nearest to the north-east corner
and each next pin is farther from it. Only the side of the bus changes; every
other pin keeps its side, layer and place.

Spectrum input
--------------

A spectrum is 32 beats. Beat ``j`` carries channels ``8j`` to ``8j+7``, channel
``8j+i`` in bits ``8i+7:8i`` as an unsigned 8-bit value, and ``s_axis_tlast``
is high on beat 31 alone. The tile takes at most one beat in two cycles, so a
spectrum takes at least 64 cycles, which is the sustained rate. A spectrum is
counted as accepted when its beat 31 is transferred with ``s_axis_tlast`` high.
Spectra are numbered from 0 at the start of each run.

``s_axis_tready`` is low while ``STATUS.running`` is 0, while the core reset
is in effect, and while the tile holds the input (history slots still to be read,
or stage 2 running late, see `Rates and latency`_). It can be high without
``s_axis_tvalid`` and follows the AXI4-Stream rules otherwise.

Misplaced ``s_axis_tlast``
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==========================================================
case                                   outcome
=====================================  ==========================================================
tlast on beat ``j < 31``               The beats of this spectrum so far are discarded. The next
                                       beat is taken as beat 0 of the same spectrum number.
                                       STATUS.FRAMING is set.
tlast missing on beat 31               The spectrum is discarded, and so is every beat up to and
                                       including the next beat with tlast. The beat after that is
                                       beat 0 of the same spectrum number. STATUS.FRAMING is set.
=====================================  ==========================================================

Discarded beats are accepted at the normal rate (``s_axis_tready`` behaves as
for a good beat). A discarded spectrum does not advance SPECTRA and starts no
pass. These rules realign the input after a reset of the core in mid-spectrum.

DM output
---------

A pass ``q`` produces samples ``4q`` to ``4q+3`` of every trial. Trial
``(c, f)`` is coarse DM ``c`` (0 to 7) and fine DM ``f`` (0 to ``F-1``). One
beat carries eight sums of one coarse DM and one sample, fine DM ``8g+i`` in
bits ``16i+15:16i`` as an unsigned 16-bit value.

The beats of a pass come in this order, outermost first:

#. coarse DM ``c`` from 0 to 7,
#. sample ``4q+k``, ``k`` from 0 to 3,
#. fine group ``g`` from 0 to ``F/8 - 1``.

A pass is ``4F`` beats (128 at 32 lanes), and ``m_axis_tlast`` is high on its
last beat alone. Passes 0 to 13 of a run send no beats, so the first beat of a
run carries sample 56. ``m_axis_tdata`` and ``m_axis_tlast`` are 0 while
``m_axis_tvalid`` is low. Once ``m_axis_tvalid`` is high it stays high, with
data unchanged, until the beat is taken.

Sums
----

Let ``x[t][ch]`` be channel ``ch`` of spectrum ``t``. Subband ``s`` holds
channels ``32s`` to ``32s+31``. The delays are

* coarse ``d1(c, ch) = min(8, round(c * slope[ch]))``,
* fine ``d2(c, f, s) = min(48, round((F*c + f) * step[s]))``,

where ``round(v)`` is ``floor(v + 1/2)``. The partial of series ``(c, s)`` at
sample ``t`` is

``P(c, s, t) = sum over ch in subband s of x[t - d1(c, ch)][ch]``.

Stage 2 reads a window of 16 consecutive samples for each ``(c, s)``. Its
position is fixed by

* ``d2max(c, s) = d2(c, F-1, s)``,
* ``base(c, s) = max(12, d2max(c, s) rounded up to an even number)``,
* ``offset(c, f, s) = min(12, base(c, s) - d2(c, f, s))``,

and the delay actually applied is ``e(c, f, s) = base(c, s) - offset(c, f, s)``,
which equals ``d2`` unless the offset was clamped. The sum sent for trial
``(c, f)`` at sample ``T`` is

``Y(c, f, T) = sum over s from 0 to 7 of P(c, s, T - e(c, f, s))``.

Every term uses spectra ``T - 56`` to ``T``, and a sum is at most 65280, so
16 bits never overflow. STATUS.DELAY is set when a pass computes any ``d1``
or ``d2`` that was clamped, or any clamped offset. Because slopes and steps
cannot change during a run, the bit is set by the first pass of the run at
each stage that uses such a value.

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

=========  ============  =========  ====================================================
value      register      bits       format
=========  ============  =========  ====================================================
slope      SLOPE_DATA    15:0       unsigned, 14 fraction bits, ``slope = v / 2^14``
step       STEP0 to 7    15:0       unsigned, 16 fraction bits, ``step = v / 2^16``
=========  ============  =========  ====================================================

In integers, ``d1 = min(8, (c*v + 2^13) >> 14)`` and
``d2 = min(48, ((F*c + f)*v + 2^15) >> 16)``. Bits 31:16 of both registers
are written as 0 and read as 0.

Registers
---------

Addresses count 32-bit words.

=======  ===========  ======  ===========  =================================================
addr     name         access  reset        contents
=======  ===========  ======  ===========  =================================================
0x00     ID           RO      see below    bits 31:16 0xDD15, bits 15:8 revision 0x01,
                                           bits 7:0 ``F``
0x01     CONTROL      RW      0            bit 0 RUN
0x02     STATUS       RO/W1C  0            see below
0x03     SPECTRA      RO      0            spectra accepted since the run started
0x08+s   STEP\ ``s``  RW      0            bits 15:0 step of subband ``s``
0x10     SLOPE_INDEX  RW      0            bits 7:0 slope table index
0x11     SLOPE_DATA   RW      (SRAM)       bits 15:0 ``slope[SLOPE_INDEX]``
=======  ===========  ======  ===========  =================================================

Unused bits and unmapped addresses read as 0, and writes to them are ignored,
as are writes to ID and SPECTRA.

=====  ===========  ======  =====================================================================
bit    name         access  set when
=====  ===========  ======  =====================================================================
0      RUNNING      RO      a run is in progress, from its start until its last pass has sent
                            its last beat
1      WARMUP       RO      RUNNING is 1 and stage 2 has not yet started pass 14
4      DELAY        W1C     a clamped delay or offset was used (see `Sums`_)
5      REFUSED      W1C     a STEP or SLOPE_DATA write was refused
6      FRAMING      W1C     a misplaced ``s_axis_tlast`` was seen
=====  ===========  ======  =====================================================================

Writing 1 to a W1C bit clears it. If the tile sets the bit in the same cycle,
the bit stays 1. REFUSED reads 1 from at most four ``clk_core`` cycles after
the core cycle that refuses the write, and FRAMING from at most four after the
transfer of the beat that shows the error (the beat with an early tlast, or
beat 31 without tlast). DELAY is set while the pass that computes the clamped
value runs, so it reads 1 before that pass's last beat is sent and before
STATUS.RUNNING falls.

Each SLOPE_DATA access, read or write, advances SLOPE_INDEX by one, from 255
to 0. The slope table is an SRAM, so its contents are undefined after power-up
and kept through both resets.

Revision 2
~~~~~~~~~~

Revision 2 of the RTL is taken as a metal-only change of both layouts. It
changes the ID and adds two W1C bits to STATUS, and nothing else: ports, the
other registers, the streams and the budgets are those of revision 1.

=========  ======  =======  ========================================================================
register   bits    access   revision 2
=========  ======  =======  ========================================================================
ID         15:8    RO       revision 0x02
STATUS     7       W1C      STALLED: set when ``m_axis_tvalid`` was 1 and ``m_axis_tready`` 0 in a
                            ``clk_core`` cycle
STATUS     8       W1C      SLOW: set when the last beat of an accepted spectrum is transferred more
                            than 100 ``clk_core`` cycles after that of the accepted spectrum before
                            it in the same run
=========  ======  =======  ========================================================================

The gap of SLOW counts from the transfer of one accepted spectrum's last beat
to that of the next, so last beats 100 cycles apart leave it clear and 101
cycles apart set it. Discarded spectra (see `Misplaced s_axis_tlast`_) are not
accepted and do not count, and the first accepted spectrum of a run has no gap.
Each bit reads 1 from at most four ``clk_core`` cycles after its event until it
is cleared, and a stall in the cycle of a clear, or in the cycle before it,
leaves STALLED at 1. ``rst_core_n`` clears both bits and the gap.

The bits tell software whether a run stayed within the conditions of the
latency bound in `Rates and latency`_. While SLOW stays clear each of the three
waits of the ``3P`` term is at most 100 cycles, so a run that starts with both
bits cleared and ends with both still clear sent every beat within
``3 * 100 + 600 = 900`` cycles of its spectrum. Software therefore clears both
bits before it sets CONTROL.RUN and reads them once STATUS.RUNNING has fallen.
A clear during the run loses the record of what came before it.

Runs
~~~~

A run starts in the first cycle in which CONTROL.RUN is 1 and
STATUS.RUNNING is 0. It then sets STATUS.RUNNING and STATUS.WARMUP, clears
SPECTRA, and numbers spectra and passes from 0. Pass ``q`` starts once
spectrum ``4q+3`` has been accepted.

CONTROL.RUN is read by the input in every cycle in which it waits for beat 0
of a spectrum, that is from the start of the run or the transfer of a beat with
tlast until beat 0 is accepted. Once RUN is 0 there, no further beat is
accepted, every pass whose four spectra have all been accepted is completed and
sent, spectra of an incomplete pass are dropped, and STATUS.RUNNING then falls.
A spectrum already started is completed first. RUN cleared and set again
between two boundaries has no effect. RUN set during the wind-down stays in
CONTROL.RUN and starts a new run once STATUS.RUNNING is 0, if it is still 1
then, so the passes of two runs never overlap. STATUS.RUNNING is then 0 for one
``clk_core`` cycle, in which the new run starts. A write performed in that
cycle is not refused and is used by the new run.

While STATUS.RUNNING is 1, writes to STEP0 to STEP7 and SLOPE_DATA are not
performed, SLOPE_INDEX does not advance, and STATUS.REFUSED is set. The
request is acknowledged as usual. Whether a write meets RUNNING at 1 is
decided in the ``clk_core`` cycle in which the core performs it. Reads of
every register, and writes of SLOPE_INDEX and CONTROL, are performed at any
time.

Register port
-------------

The port is a four-phase handshake, sampled and driven on the rising edge of
``clk_cfg``.

#. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata``, and holds all four until ``cfg_ack`` is high.
#. The tile performs the access in the core and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid in every cycle in which ``cfg_ack`` is high.
#. The master lowers ``cfg_req``, and the tile then lowers ``cfg_ack``.
#. A new request may start in any cycle after ``cfg_ack`` is seen low.

``cfg_rdata`` is 0 while ``cfg_ack`` is low, and after a write. An access
takes at most 12 ``clk_cfg`` cycles from ``cfg_req`` to ``cfg_ack``, counted
from the last ``clk_cfg`` edge before ``cfg_req`` rises to the edge at which
``cfg_ack`` rises, and the
first access after either reset at most 16. A synchronizer whose first stage
resolves a change a cycle late delays that crossing by one cycle, so with late
settling an access can take up to 14 cycles.
The request crosses to ``clk_core`` as a toggle through a three-flop
synchronizer, and the acknowledge comes back alike. Address, write data and
read data cross held, so they are stable whenever the far side samples them,
and neither reset clears them.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own
clock. A reset must be held low for at least 160 ns, which is 12 ``clk_core``
cycles or 4 ``clk_cfg`` cycles. Both clocks must run during a reset. Each
domain sees the other's reset as a level, two flops after it asserts, and the
request and acknowledge toggles come one flop later than that level, so the far
side always sees a reset before any toggle that it moves.

``rst_core_n`` alone

* clears every core register (CONTROL, STATUS, SPECTRA, STEP, SLOPE_INDEX),
  stops the run and drops every beat and pass in progress,
* holds ``s_axis_tready`` and ``m_axis_tvalid`` low until the reset has been
  released,
* leaves the slope table unchanged,
* holds ``cfg_ack`` low from the third ``clk_cfg`` edge after the assertion
  (the fourth if the level's synchronizer settles a cycle late) until the core
  is out of reset. An acknowledge that reaches the port before then rises as
  usual and carries the access's read data. Any other request that is in
  progress when the reset asserts, or that rises before the first ``clk_cfg``
  edge after it (the second if the level's synchronizer settles a cycle late),
  is not passed to the core again. It is acknowledged once the core is out of
  reset, it took effect before the reset or not at all, which is free, and its
  read data is 0. A request that rises later during the reset waits, is
  performed once the core is out of reset, and is acknowledged at most 16
  ``clk_cfg`` cycles after ``rst_core_n`` rises, one more for each
  synchronizer that settles late. If ``rst_core_n`` asserts before the third
  ``clk_cfg`` edge after ``rst_cfg_n`` rises (the fourth if the level's
  synchronizer settles a cycle late), a request raised since then waits in the
  same way. If ``rst_core_n`` asserts again before the first ``clk_cfg`` edge
  that follows the second ``clk_core`` edge after it rose (one ``clk_cfg`` edge
  later if the level's synchronizer settles a cycle late), a request that
  waited through the earlier reset or rose since it ended waits in the same
  way. Each request is acknowledged exactly once, and none is performed twice.

``rst_cfg_n`` alone

* drives ``cfg_ack`` and ``cfg_rdata`` low and abandons the request in
  progress. The core has then either performed that request or not, and the
  order is free. A refused or performed write is never repeated,
* leaves the core running, including its registers and the stream ports.

The register master is reset with the port: ``cfg_req`` must be low when
``rst_cfg_n`` rises.

Both together clear everything above. The first request may be raised in the
first ``clk_cfg`` cycle after ``rst_cfg_n`` is high, and is acknowledged once
the core is also out of reset. A beat may be offered in the first cycle after
``rst_core_n`` is high, and is accepted once a run has been started.

With ``test_mode`` at 1 both reset pins reach their flops directly, without the
release synchronizers.

Rates and latency
-----------------

At the sustained rate, a spectrum every 64 cycles with ``m_axis_tready`` high,
the tile accepts every beat offered at one in two cycles, and stage 1 and
stage 2 each run one pass every 256 cycles without a gap. The output sends
``4F`` beats a pass, half of the cycles at 32 lanes.

The latency of an output beat is the number of ``clk_core`` cycles from the
transfer of the last beat of spectrum ``T`` to the transfer of the beat that
carries sample ``T``. With spectra arriving every ``P`` cycles (``P`` at least
64) and ``m_axis_tready`` high, every beat's latency is at most ``3P + 600``
cycles. Sample ``4q`` must wait for spectra ``4q+1`` to ``4q+3``, which is the
``3P`` term, and the two stages and the output take the rest. With uneven
arrival, ``P`` is the longest gap between the last beats of spectra ``T`` to
``4q+3`` for sample ``T`` of pass ``q``, and at least 64. At the sustained
rate this is at most 792 cycles, within the specification's 900. The bound
reaches 900 cycles at ``P = 100``. The bench's slow-rate runs in sign-off
(record 013) measured 843 cycles at ``P = 100`` and 927 cycles at
``P = 128``, 57 cycles under the bound at both, so the measured latency passes
900 cycles at about ``P = 119``. Spectra slower than one in 100 cycles are
therefore not held to the 900-cycle limit by this bound, and that case is left
to the top level.

When ``m_axis_tready`` is low, stage 2 stops at its lane clock gates, stage 1
waits at the pass interlock, and ``s_axis_tready`` then falls. After a stall
stage 2 can be up to a pass late. Stage-1 pass ``p`` therefore starts only when
stage-2 pass ``p-2`` has at most 64 cycles left, which holds the input until
stage 2 is back within its nominal lag. The latency bound holds again for
every beat whose spectrum ``T`` is accepted 1,024 cycles or more after the last
cycle in which ``m_axis_tready`` was low while ``m_axis_tvalid`` was high.
