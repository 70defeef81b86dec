# The power of the clock-tree cells (every cell that drives a clock net: roots, repeaters, buffers,
# delay cells and lane gates) at the typical corner on placement estimates, and the worst slew at
# a register, SRAM or clock-gate clock pin there (antenna diodes left out). It compares trees
# built on one placement at the clock-tree stage; it is an estimate for that comparison only,
# with the timer's default switching activity on the data inputs, and not sign-off's power
# figure, which reads the routed extraction and the workload's activity. It judges nothing and
# fails only when it cannot run.
#
# usage: TREE_DB=build/dedisp/cts/dedisp.odb openroad -no_init -no_splash -exit flow/tree_power.tcl
source flow/setup.tcl
read_db $env(TREE_DB)
read_liberty $cells_lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [lsort [glob $views/*.lib]] {
    read_liberty $lib
}
read_constraints
set_routing_layers -signal met1-met4 -clock met3-met4
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_balance.tcl

set total 0.0
set cells 0
set masters [dict create]
set watts [dict create]
set worst 0.0
set worst_pin ""
foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set power [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
    set total [expr {$total + $power}]
    dict incr masters $master
    incr cells
    dict set watts $master [expr {[dict exists $watts $master] ? [dict get $watts $master] + $power : $power}]
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal] || [clock_buffer [$pin getInst]]} continue
        if {[string match *__diode_* [[[$pin getInst] getMaster] getName]]} continue
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max_rise]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
}
puts [format "tree power at tt on placement estimates: %.3f mW in %d cells" [expr {1e3 * $total}] $cells]
dict for {master count} $masters {
    puts [format "  %-34s %5d %8.3f mW" $master $count [expr {1e3 * [dict get $watts $master]}]]
}
puts [format "worst clock-pin slew at tt: %.3f ns at %s" $worst $worst_pin]
