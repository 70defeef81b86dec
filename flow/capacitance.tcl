# The last closure stage: nets whose driver pin is near its capacitance limit on the extracted wires
# get a buffer beside the driver, and only their nets and those of the cells around the buffer are
# routed again.
#
# Closure's rounds find their misses with report_check_types -violators, which left out an sram
# output pin over its limit (u_history/g_bank[0] dout1[14], 28.2 fF against 27.56 fF, with twelve
# antenna diodes at its far end). Without -violators the report gives the worst pin, and that pin
# is read again after each buffer until the worst is 3% inside its limit, for the gap between this
# extraction and sign-off's.
source flow/setup.tcl
source flow/reroute.tcl
read_db $::env(CLOSE_DB)
source flow/paths.tcl
set spef $::env(CLOSE_SPEF)
set out $::env(CLOSE_OUT)
file mkdir $out
read_corners $out
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach corner {slow fast} {
    read_spef -corner $corner $spef/$corner.spef
}
report_corners $out/summary_before_repair.rpt

set before [dict create]
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# worst pin against its capacitance limit, as pin, limit and load
proc worst_capacitance {} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -digits 5
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> pin limit load]} {
            return [list $pin $limit $load]
        }
    }
    return {}
}

set report [open $out/capacitance.rpt w]
set buffered 0
for {set step 1} {$step <= 20} {incr step} {
    set worst [worst_capacitance]
    if {$worst eq ""} {
        error "no capacitance check in the timer's report"
    }
    lassign $worst pin limit load
    if {$load <= 0.97 * $limit} break
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} {
        error "$pin: [expr {$load * 1000}] fF of [expr {$limit * 1000}] fF on a net that this stage does not buffer"
    }
    lassign [$driver getAvgXY] found x y
    lassign [clear_point $x $y] x y
    set branch [odb::dbNet_create [block] "[file tail $out]_capacitance_[incr buffered]"]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] \
        "[file tail $out]_capacitance_buffer_$buffered"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set moved 0
    foreach load_pin [$net getITerms] {
        if {![$load_pin isInputSignal]} continue
        $load_pin disconnect
        $load_pin connect $branch
        incr moved
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    puts $report [format "%-50s %7.2f fF of %7.2f fF, %d loads behind [$buffer getName]" $pin \
        [expr {$load * 1000}] [expr {$limit * 1000}] $moved]
}
if {$step > 20} {
    error "twenty nets buffered and the worst pin is still within 3% of its limit"
}
lassign [worst_capacitance] pin limit load
puts $report [format "worst pin now %s, %.2f fF of %.2f fF, wires of the new nets not yet extracted" $pin \
    [expr {$load * 1000}] [expr {$limit * 1000}]]
close $report
global_connect

set held {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# nets of the new buffers and of the cells beside them
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set rows [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict lappend rows [expr {[[$inst getBBox] yMin] / $row_height}] $inst
}
set near {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    foreach next [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {![dict exists $rows $next]} continue
        foreach neighbour [dict get $rows $next] {
            set other [$neighbour getBBox]
            if {[$other xMax] >= [$box xMin] - 1000 && [$other xMin] <= [$box xMax] + 1000} {
                dict set near [$neighbour getName] $neighbour
            }
        }
    }
}
set unrouted 0
dict for {name inst} $near {
    incr unrouted [unroute_instance $inst]
}
set report [open $out/changes.rpt w]
puts $report "cells held: [llength $held]"
puts $report "cells added: $buffered"
puts $report "cells routed again with their neighbours: [dict size $near]"
puts $report "nets routed again: $unrouted"
close $report

global_route -end_incremental -congestion_report_file $out/congestion.rpt
route_changed $out/drc.rpt

# antenna repair is left to flow/antenna.tcl, in sessions of its own
set file [open $out/antenna_left.txt w]
puts $file [check_antennas -report_file $out/antenna.rpt]
close $file

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose -report_file_name $out/check_placement.rpt
write_db $out/dedisp.odb
write_def $out/dedisp.def
write_verilog $out/dedisp.v
write_verilog -include_pwr_gnd $out/dedisp_power.v
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/dedisp.png
