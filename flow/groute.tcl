source flow/setup.tcl
read_db build/dedisp/place/dedisp.odb
read_timing
read_constraints
set out build/dedisp/groute

# Signals stay on met1 to met4. Lower layers lose more capacity to pin access.
set_routing_layers -signal met1-met4 -clock met3-met4
set adjustment {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
dict for {layer value} $adjustment {
    set_global_routing_layer_adjustment $layer $value
}
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_paths $out/worst_paths.rpt
report_tns > $out/summary.rpt
report_wns >> $out/summary.rpt
report_worst_slack -min >> $out/summary.rpt

# Demand across every gap between macros, counted as the nets whose vertical guides cross the
# middle of the gap, against the tracks that the gap offers after adjustment.
set rows {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend rows [[$inst getBBox] yMin] [$inst getBBox]
    }
}
set gaps {}
set die [[block] getDieArea]
foreach y [lsort -integer [dict keys $rows]] row {A B} {
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $rows $y]]
    set middle [expr {([[lindex $boxes 0] yMin] + [[lindex $boxes 0] yMax]) / 2}]
    set left [$die xMin]
    foreach box [concat $boxes [list ""]] {
        set right [expr {$box eq "" ? [$die xMax] : [$box xMin]}]
        if {$right > $left} {
            lappend gaps [list $row $left $right $middle]
        }
        if {$box ne ""} {
            set left [$box xMax]
        }
    }
}

set tech [[ord::get_db] getTech]
set demand {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set crossed {}
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni {met2 met4}} continue
        set box [$guide getBox]
        foreach gap $gaps {
            lassign $gap row left right middle
            if {[$box yMin] <= $middle && [$box yMax] >= $middle && [$box xMax] > $left && [$box xMin] < $right} {
                dict set crossed "$row $left $layer" 1
            }
        }
    }
    foreach key [dict keys $crossed] {
        dict incr demand $key
    }
}

set report [open $out/gaps.rpt w]
puts $report [format "%-4s %9s %9s %7s  %-5s %7s %8s %6s" row x_from x_to width layer nets tracks use]
foreach gap $gaps {
    lassign $gap row left right middle
    foreach layer {met2 met4} {
        set pitch [[$tech findLayer $layer] getPitchX]
        set tracks [expr {int(($right - $left) / $pitch * (1.0 - [dict get $adjustment $layer]))}]
        set nets [expr {[dict exists $demand "$row $left $layer"] ? [dict get $demand "$row $left $layer"] : 0}]
        puts $report [format "%-4s %9.2f %9.2f %7.2f  %-5s %7d %8d %5.0f%%" $row [microns $left] [microns $right] \
            [microns [expr {$right - $left}]] $layer $nets $tracks [expr {$tracks ? 100.0 * $nets / $tracks : 0}]]
    }
}
close $report
