Global route and the STATUS.DELAY gather
========================================

Runs: ``make groute`` at 8 threads on commit 9e70cfc (the flow as committed,
placement with the read registers moved to their macro pins), then at 4
threads on commit 1ab24e7. Both timed clk_core at ss_100C_1v60 with
global-route parasitics and ideal clocks.

The first global route had no overflow, but one path missed the period::

   clock       slack  cells  startpoint -> endpoint
   clk_core   -1.617     26  u_delay/offset_base[1]$_DFFE_PP_/Q -> u_delay/set_delay$_DFF_PN0_/D
   clk_core    0.058     38  u_delay/base_coarse_reg[1]$_DFFE_PP_/Q -> u_delay/base_multiple[16]$_DFF_P_/D

The delay generator compared ``offset_base`` with the 24 lanes' delays and
gathered every clamp into one flop in the same cycle. The lanes' delay
registers are placed beside their fine lanes across the north strip, so the
gather crossed row B and carried two nets of over 400 um, one of them routed
at 0.75 pF. Placement had estimated those nets as straight and shown +1.18 ns.

Fix: each lane's clamp is registered beside its offset, and ``set_delay``
gathers the 24 flops and the coarse report a cycle later. STATUS.DELAY then
rises one cycle later, which the interface specification allows. The bench,
coverage and mutants passed again on the change.

==================================  ==========  ==========
figure                              before      after
==================================  ==========  ==========
placed worst setup slack (ns)       +1.18       +1.09
placed worst hold slack (ns)        +0.30       +0.29
global-route worst setup slack      -1.617      +0.739
global-route TNS (ns)               -1.62       0.00
global-route overflow               0           0
placed cell area (um2)              629,591     627,274
==================================  ==========  ==========

After the fix the worst global-route path is ``u_delay/base_step_value`` into
``u_delay/base_multiple`` (41 cells, +0.74 ns), followed by ``s_axis_tlast``
into the input writer at the ECO's 6.7 ns budget (+0.75 ns). Use of the row-B
gaps on met2 is 9%, 65% and 74% from west to east, and the busiest row-A gap
(slope to H2) is at 59%. Hold at the fast corner and the clock tree were not
part of these runs.
