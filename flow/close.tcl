# One round of closure on a routed database: the timer reads the extracted wires of both corners,
# slew, capacitance and timing are repaired on them, and the nets of every cell that the repair adds,
# resizes or moves are routed again. The flow runs three rounds, each on the last one's result
# extracted again, so that the nets that a round adds are judged on their own wires.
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
# Closure aims 10% inside the 0.5 ns slew bound and 0.08 ns above zero hold at the fast corner, so
# that the ECO, which reroutes the output bus and its neighbours with the tree frozen, starts with
# room on both.
set slew_target 0.45
set_max_transition $slew_target [current_design]
set hold_target 0.08
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach corner {slow fast} {
    read_spef -corner $corner $spef/$corner.spef
}
report_corners $out/summary_before_repair.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_before_repair.rpt

# Cells as they stand after routing.
set before [dict create]
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The repairs work on the extracted wires, so that they see the detours that the router took and
# that placement estimates miss (those left 392 pins over the slew limit). The resizer warns that
# it has no estimates of its own (EST-0027): a net that a repair adds counts as a bare wire until
# the next round extracts it. Buffer removal is left out of the setup repair, since it crashes on
# the routed database.
remove_fillers
global_route -start_incremental

# In the base's first three rounds (CLOSE_CLOCK_BALANCE set) the clk_core tree is balanced once
# more on the routed extraction, by the rule of the clock-tree stage. The global router's wires, on
# which the tree was last balanced, read the middle and south groups 0.1 to 0.2 ns later and the
# north-east group 0.03 to 0.06 ns earlier than the routed tree (release 1.1's first routed run),
# which left 0.58 ns of spread. The delay cells are new cells, legalized and routed below like
# every other change of the round. A delay cell in front of a leaf buffer takes a clkbuf_16's load
# off the net above it, and the leaves left on that net arrive earlier: eight clkbuf_2 on one
# gated lane's 16-leaf net in the second round of record 016 took its slew from 0.30 to 0.24 ns
# and put its other leaves 0.08 ns earlier, the earliest sinks of the tree. The third round
# balances what the second round's cells so moved.
if {[info exists ::env(CLOSE_CLOCK_BALANCE)] && ![info exists ::env(CLOSE_CLOCK_FROZEN)]} {
    source flow/clock_balance.tcl
    set balance_fine 1
    set buffer_prefix "[file tail $out]_clock_delay_"
    set delay_prefix "[file tail $out]_clknet_delay_"
    file delete $out/balance.rpt
    balance_clock clk_core 1 $out/balance.rpt list {} list
}

# nets over the slew or capacitance limit on their extracted wires
proc electrical_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
            set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
            dict set nets [$net getName] $net
        }
    }
    dict values $nets
}

# worst slew at any pin of a net
proc net_slew {net} {
    set worst 0.0
    foreach pin [$net getITerms] {
        set sta_pin [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]
    }
    return $worst
}

# Drivers of the nets that miss are sized up on the extracted wires, one size at a time, until the
# net is within the slew target and no input net of the driver gets worse than that. The
# resizer's repair_design is left out here: without estimates of its own it judges the nets that
# it changes on wire-load models, and gave a clkbuf_1 320 um of wire and a buf_4 717 um.
set barred [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2]
proc stronger {master} {
    global barred
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [$master getName] -> family size]} {
        return {}
    }
    set sizes {}
    foreach library [[ord::get_db] getLibs] {
        foreach other [$library getMasters] {
            if {[regexp "^${family}_(\[0-9\]+)\$" [$other getName] -> other_size] && $other_size > $size
                && [$other getName] ni $barred} {
                lappend sizes [list $other_size $other]
            }
        }
    }
    lmap entry [lsort -integer -index 0 $sizes] {lindex $entry 1}
}
set resized 0
set unresolved {}
# Clock nets belong to the tree. Closure resizes a clock driver only past the slew target, which is
# also the tree's own bound at every pin (the plan, clock tree), and never splits a clock net, since
# a new buffer would put its sinks a level deeper than the rest.
# With CLOSE_CLOCK_FROZEN set, as in the ECO revision, no clock net is touched at all.
set clock_frozen [info exists ::env(CLOSE_CLOCK_FROZEN)]
foreach net [electrical_misses] {
    if {[$net getSigType] eq "CLOCK" && ($clock_frozen || [net_slew $net] <= $slew_target)} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        lappend unresolved $net
        continue
    }
    set inst [$driver getInst]
    if {$clock_frozen && [[$inst getMaster] isSequential]} {
        lappend unresolved $net
        continue
    }
    set input_nets [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}}]
    set input_limit [tcl::mathfunc::max $slew_target {*}[lmap input $input_nets {net_slew $input}]]
    set met 0
    foreach master [stronger [$inst getMaster]] {
        $inst swapMaster $master
        incr resized
        if {[net_slew $net] <= $slew_target && [tcl::mathfunc::max 0.0 {*}[lmap input $input_nets {net_slew $input}]] <= $input_limit} {
            set met 1
            break
        }
    }
    if {!$met} {
        lappend unresolved $net
    }
}
puts "sized up $resized drivers, [llength $unresolved] nets still over the limit"

# A net that the strongest driver cannot meet is split: its farther half of loads goes behind a
# buffer halfway between the driver and their centre. Its antenna diodes are removed, since they
# sit along the old route and would hold the net to it. Antenna repair adds what the new routes
# need.
set splits 0
set diodes 0
set detached {}
foreach net $unresolved {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    lassign [$driver getAvgXY] found x0 y0
    set loads {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        if {[string match *diode* [[[$pin getInst] getMaster] getName]]} {
            $pin disconnect
            lappend detached [$pin getInst]
            incr diodes
            continue
        }
        lassign [$pin getAvgXY] found x y
        lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $pin]
    }
    if {[llength $loads] == 0} continue
    set loads [lsort -integer -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach load $far {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    set branch [odb::dbNet_create [block] "[file tail $out]_split_[incr splits]"]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] "[file tail $out]_split_buffer_$splits"]
    # halfway along a path clear of the macros: halfway on the straight line can lie inside a
    # macro, and legalization then put the buffer beside the loads, which left the long wire in
    # front of it (a net across P2 split twice so, 0.636 ns at sign-off in record 014). The path
    # runs between the points clear of the macros nearest to the driver and to the far loads'
    # centre, since that centre can lie inside a macro, from which no clear path leads (a net
    # with loads on both sides of P3 in record 015's first closure round).
    lassign [clear_point $x0 $y0] start_x start_y
    lassign [clear_point [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]] goal_x goal_y
    $buffer setLocation {*}[path_point [leg_path $start_x $start_y $goal_x $goal_y] 0.5]
    $buffer setPlacementStatus PLACED
    foreach load $far {
        set pin [lindex $load 3]
        $pin disconnect
        $pin connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
}
puts "split $splits nets, removed $diodes antenna diodes"
global_connect

# With the clock frozen, the registers and the clock nets are held for the timing repair, so that
# no register changes its master or place.
set held_objects {}
if {$clock_frozen} {
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
            lappend held_objects $inst
        }
    }
    foreach net [[block] getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
            lappend held_objects $net
        }
    }
}
foreach object $held_objects {
    $object setDoNotTouch 1
}
repair_timing -setup -setup_margin 0.03 -skip_buffer_removal

# Hold is repaired only from the round whose balance is the last large one (CLOSE_HOLD_REPAIR=0 in
# the rounds before it). A round's delay cells take a leaf buffer's load off a gated lane's net,
# and the lane's other leaves then arrive up to 0.08 ns earlier until the next round balances
# them. In release 1.1 (record 016) the first two rounds padded 44 and 21 paths from such lanes'
# sums into the output's holding register (fine lanes 18 and 23) against those early leaves.
if {![info exists ::env(CLOSE_HOLD_REPAIR)] || $::env(CLOSE_HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $hold_target
}
foreach object $held_objects {
    $object setDoNotTouch 0
}

# Cells that the repair left alone are held in place while the new and resized ones are legalized,
# so that only their nets need routing again.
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

# Nets of the changed cells are routed again, and so are the nets of the cells that abut them.
# Without the neighbours the router stopped on an untouched pin that had lost its access point
# beside a new buffer (DRT-1231).
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    lappend changed $inst
}
set rows [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict lappend rows [expr {[[$inst getBBox] yMin] / $row_height}] $inst
}
set near {}
foreach inst $changed {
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
puts $report "cells added, resized or moved: [llength $changed]"
puts $report "cells routed again with their neighbours: [dict size $near]"
puts $report "nets routed again: $unrouted"
close $report
puts "rerouting $unrouted nets of [dict size $near] cells"

global_route -end_incremental -congestion_report_file $out/congestion.rpt
route_changed $out/drc.rpt

# The rerouted nets can break the antenna rules again. Antenna repair runs once in a session and
# for one iteration: a second diode placement on a net that the first diode had not mended crashed
# it (signal 11 in RepairAntennas::setDiodeLoc), in its second iteration as in a second call. A
# net still over the rules is left to flow/antenna.tcl, in a session of its own.
# It also stopped a first call with one iteration (signal 11 in setDiodeLoc, in the second base
# round of record 016, where one of the three nets over the rules already carried a diode from an
# earlier repair). A marker file stands while it runs: if the session stops there,
# flow/close.sh runs the round again with CLOSE_ANTENNA_REPAIR=0, which leaves every net over the
# rules to flow/antenna.tcl.
set antenna_repair [expr {![info exists ::env(CLOSE_ANTENNA_REPAIR)] || $::env(CLOSE_ANTENNA_REPAIR)}]
if {[check_antennas -report_file $out/antenna_1.rpt]} {
    if {$antenna_repair} {
        close [open $out/antenna_repair_started w]
        repair_antennas -iterations 1 -ratio_margin 30
        file delete $out/antenna_repair_started
        route_changed $out/drc_1.rpt
    } else {
        puts "antenna repair of this round left to flow/antenna.tcl (CLOSE_ANTENNA_REPAIR=0)"
    }
}
set file [open $out/antenna_left.txt w]
puts $file [check_antennas -report_file $out/antenna.rpt]
close $file

# The diodes taken off split nets are removed only now. The global router keeps the pins that it
# read at the start of the round, and antenna repair crashed on a diode removed before it ran.
foreach inst $detached {
    odb::dbInst_destroy $inst
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose -report_file_name $out/check_placement.rpt
write_db $out/dedisp.odb
write_def $out/dedisp.def
write_verilog $out/dedisp.v
write_verilog -include_pwr_gnd $out/dedisp_power.v
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/dedisp.png
