# Timing of the spares that eco/meco.tcl used, on the extraction of its result: the worst setup
# and hold slack of each spare's pins over both corners, and their worst slew.
source flow/setup.tcl
set out $::env(MECO_OUT)
read_db $out/dedisp.odb
read_corners $out
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $out/rc/$corner.spef
}
report_corners $out/summary.rpt

set spares {}
set file [open $out/spares.csv]
gets $file
while {[gets $file line] >= 0} {
    lappend spares [split $line ,]
}
close $file

proc slack {pin type} {
    set value [get_property $pin slack_$type]
    if {$value eq "INF" || abs($value) > 1e6} {
        return "     -"
    }
    return [format %6.3f $value]
}

set report [open $out/paths.rpt w]
puts $report [format "%-32s %-28s %-6s %8s %8s %8s" spare "patch cell" pin setup hold slew]
set worst_setup 1e9
set worst_hold 1e9
set worst_slew 0.0
foreach entry $spares {
    lassign $entry spare master cell
    foreach pin [get_pins -quiet $spare/*] {
        set name [get_property $pin lib_pin_name]
        if {$name in {VPWR VGND VPB VNB SCD SCE CLK DIODE}} continue
        if {[get_nets -quiet -of_objects $pin] eq ""} continue
        set setup [slack $pin max]
        set hold [slack $pin min]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        puts $report [format "%-32s %-28s %-6s %8s %8s %8.3f" $spare $cell $name $setup $hold $slew]
        if {[string is double -strict [string trim $setup]]} {
            set worst_setup [expr {min($worst_setup, $setup)}]
        }
        if {[string is double -strict [string trim $hold]]} {
            set worst_hold [expr {min($worst_hold, $hold)}]
        }
        set worst_slew [expr {max($worst_slew, $slew)}]
    }
}
puts $report ""
puts $report [format "worst setup slack %.3f ns, worst hold slack %.3f ns, worst slew %.3f ns" $worst_setup $worst_hold $worst_slew]
close $report

# the port path into the stall flop and the crossing to dd_regs, in full
set stall [lindex [lsearch -inline -index 2 $spares output_stall_event] 0]
set stalled [lindex [lsearch -inline -index 2 $spares regs_stalled] 0]
report_checks -path_delay min -corner fast -to [get_pins $stall/D] -format full_clock_expanded \
    -fields {slew capacitance input_pin} -digits 3 > $out/stall_hold.rpt
report_checks -path_delay max -corner slow -from [get_pins $stall/CLK] -to [get_pins $stalled/D] \
    -format full_clock_expanded -fields {slew capacitance input_pin} -digits 3 > $out/stall_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
