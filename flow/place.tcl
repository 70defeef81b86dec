source flow/setup.tcl
read_db build/dedisp/pdn/dedisp.odb
read_timing
read_constraints
set out build/dedisp/place
set_routing_layers -signal met1-met4 -clock met3-met4

# The high-fanout nets (scan enable, resets, the window broadcast and the holding enables) are
# buffered by gain before placement. Left to the repair inside timing-driven placement, they take
# it from minutes to over half an hour.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -pre_placement

# global placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# Each register on a macro output is put at its pin, north of a pin on the north edge and south of
# one on the south edge, because the pins may drive only 27.6 fF and read data lands half a period
# late. Buffers that the placer put between pin and register are taken out again, and legalization
# then packs the registers beside the macro.
set halo [expr {round(6.0 * [[block] getDbUnitsPerMicron])}]
foreach macro [[block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {![$pin isOutputSignal] || $net eq "NULL"} continue
        set chain {}
        while {1} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} break
            set load [lindex $loads 0]
            set inst [$load getInst]
            if {[[$inst getMaster] isSequential]} {
                if {[llength $chain]} {
                    $load disconnect
                    $load connect [$pin getNet]
                    foreach buffer $chain {
                        set output [[$buffer findITerm X] getNet]
                        odb::dbInst_destroy $buffer
                        odb::dbNet_destroy $output
                    }
                }
                lassign [$pin getAvgXY] found x y
                if {$y > ([$box yMin] + [$box yMax]) / 2} {
                    set y [expr {[$box yMax] + $halo}]
                } else {
                    set y [expr {[$box yMin] - $halo - [[$inst getMaster] getHeight]}]
                }
                $inst setLocation $x $y
                break
            }
            if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} break
            lappend chain $inst
            set net [[$inst findITerm X] getNet]
        }
    }
}

# Electrical repair keeps a margin, so that legalization leaves no slew or load over its limit.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Legalization stretches a few nets past their limits, so they are repaired and legalized again.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose -report_file_name $out/check_placement.rpt
global_connect

# Every supply pin must be on its net.
set unconnected 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are not connected"
}

# The timer must find nothing amiss but the resets, which have no input delay in functional use,
# and the scan data inputs, which stay open until the chains are stitched.
estimate_parasitics -placement
check_setup -verbose > $out/check_setup.rpt
set file [open $out/check_setup.rpt]
set findings {}
set section ""
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} {
        continue
    }
    if {$line eq ""} continue
    if {$section eq "input ports missing set_input_delay" && $line in {rst_core_n rst_cfg_n}} continue
    if {$section eq "unconstrained endpoints" && [string match */SCD $line]} continue
    lappend findings "$section: $line"
}
close $file
if {[llength $findings]} {
    error "check_setup: [join [lrange $findings 0 9] {; }]"
}
write_db $out/dedisp.odb

# reports at the slow corner with estimated wires
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 3 > $out/hold.rpt
report_checks -path_delay max -group_path_count 200 -format end > $out/setup_endpoints.rpt
report_worst_paths $out/worst_paths.rpt
report_tns > $out/summary.rpt
report_wns >> $out/summary.rpt
report_worst_slack -max >> $out/summary.rpt
report_worst_slack -min >> $out/summary.rpt
report_tns -min >> $out/summary.rpt
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set summary [open $out/summary.rpt a]
puts $summary [format "cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# layout picture, without the grid that would hide the cells
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/dedisp.png
