# One round of the balance of the clk_core tree on the global router's wires.
# The clock-tree stage balanced the tree on placement estimates, which take every clock wire as the
# straight distance on met3. The global router's wires carry the detours and the layers that the
# routed tree will have, so the tree is balanced once more on them, by the rule of the clock-tree
# stage, before global route and repair. Each round is a session of its own: a second global route
# in one session, or an incremental one around the new cells, left the parasitics unusable for the
# repair that follows (EST-0104). flow/balance.sh runs the rounds.
#
# inputs (environment): BALANCE_DB the database before the round, BALANCE_ROUND its number
source flow/setup.tcl
set round $env(BALANCE_ROUND)
set out build/dedisp/balance
read_db $env(BALANCE_DB)
read_corners $out
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal met1-met4 -clock met3-met4
foreach {layer value} {met1 0.45 met2 0.35 met3 0.1 met4 0.1} {
    set_global_routing_layer_adjustment $layer $value
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_report_file $out/congestion_$round.rpt
estimate_parasitics -global_routing

source flow/arrival.tcl
set problems {}
set sinks [arrival_trace problems]
set report [open $out/arrival_$round.rpt w]
puts $report "clk_core arrival at the slow corner, global-route parasitics, before balance round $round, ns"
puts $report ""
arrival_report $sinks $report problems
puts $report ""
driver_report $report
foreach problem $problems {
    puts $report "problem: $problem"
}
close $report

# The target (flow/clock_balance.tcl) is taken in the first round and kept for the later ones.
source flow/clock_balance.tcl
set buffer_prefix clkbuf_route_${round}_
set delay_prefix clknet_route_delay_${round}_
if {$round > 1} {
    set file [open $out/target.txt]
    set ::balance_target(clk_core) [string trim [read $file]]
    close $file
}
balance_clock clk_core 1 $out/balance.rpt {estimate_parasitics -global_routing} {} detailed_placement
if {$round == 1} {
    set file [open $out/target.txt w]
    puts $file $::balance_target(clk_core)
    close $file
}
set file [open $out/inserted_$round.txt w]
puts $file $inserted
close $file
write_db $out/dedisp_$round.odb
