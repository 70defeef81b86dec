source flow/setup.tcl
read_db build/dedisp/stitch/dedisp.odb
set out build/dedisp/cts

# slow and fast corners, with the srams at their typical view in both
define_corners slow fast
read_liberty -corner slow $cells_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cells_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# The timer skips a second library of the same name, so the fast corner reads a renamed copy.
foreach lib [lsort [glob $views/*.lib]] {
    read_liberty -corner slow $lib
    set file [open $lib]
    set text [read $file]
    close $file
    set copy $out/[file rootname [file tail $lib]]_fast.lib
    set file [open $copy w]
    puts -nonewline $file [regsub {library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text {library (\1_fast)}]
    close $file
    read_liberty -corner fast $copy
}
read_constraints
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Each tree starts at a root buffer beside its clock pin on the south edge. Driven from the pin
# itself, the trunk to the middle of the sinks runs over a millimetre unbuffered.
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set bottom [[lindex [[block] getRows] 0] getBBox]
foreach clock {clk_core clk_cfg} {
    set port [[block] findBTerm $clock]
    set net [$port getNet]
    lassign [$port getFirstPinLocation] found x y
    set trunk [odb::dbNet_create [block] "${clock}_trunk"]
    $trunk setSigType CLOCK
    foreach pin [$net getITerms] {
        $pin disconnect
        $pin connect $trunk
    }
    set root [odb::dbInst_create [block] $root_master "${clock}_root"]
    $root setLocation $x [$bottom yMin]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $net
    [$root findITerm X] connect $trunk
}

# A clock gate drives a whole lane through one buffer, which an sdlclkp_1 leaves far over the
# slew limit, so the gates take the largest size.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [[block] getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}
detailed_placement

# The tree builder gives the macros a tree of their own, which it balances poorly against the
# registers. The sram clock pins are taken off before the tree is built and hung on the register
# leaves nearest to them after.
set sram_clocks {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {[string match clk* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
            lappend sram_clocks $pin [$pin getNet]
            $pin disconnect
        }
    }
}

# Dummy loads are left out, because the builder stops on them (CTS-0118, no physical master for
# inv_6).
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 40 \
    -sink_clustering_levels 2 -apply_ndr none -dont_use_dummy_load

# The builder drives up to 30 cluster buffers from one buffer, whose far inputs then break the
# slew limit. Such loads are split into groups of four by position, each behind a buffer of its
# own at the middle of its group.
set group_limit 4
set split 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *__clkbuf_* [[[$driver getInst] getMaster] getName]]} continue
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            if {![string match *__clkbuf_* [[[$pin getInst] getMaster] getName]]} {
                set loads {}
                break
            }
            lassign [[$pin getInst] getLocation] x y
            lappend loads [list $x $y $pin]
        }
    }
    if {[llength $loads] <= $group_limit} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $group_limit - 1) / $group_limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lsort -integer -index 1 [lrange $loads $first [expr {$first + $size - 1}]]]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load x y
            incr sum_x $x
            incr sum_y $y
        }
        set name "clkbuf_split_[incr split]"
        set buffer [odb::dbInst_create [block] $root_master $name]
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create [block] "clknet_split_$split"]
        $branch setSigType CLOCK
        foreach load $group {
            set pin [lindex $load 2]
            $pin disconnect
            $pin connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
    }
}
puts "split clock nets into $split groups"

# The trunk from each root buffer to the first branch is over a millimetre long, so a repeater
# is placed halfway along it.
set repeater_reach [expr {round(400.0 * [[block] getDbUnitsPerMicron])}]
foreach clock {clk_core clk_cfg} {
    set trunk [[block] findNet "${clock}_trunk"]
    set root [[block] findInst "${clock}_root"]
    lassign [$root getLocation] root_x root_y
    set sum_x 0
    set sum_y 0
    set loads [lsearch -all -inline -not [$trunk getITerms] [$root findITerm X]]
    foreach pin $loads {
        lassign [[$pin getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set far_x [expr {$sum_x / [llength $loads]}]
    set far_y [expr {$sum_y / [llength $loads]}]
    if {abs($far_x - $root_x) + abs($far_y - $root_y) < $repeater_reach} continue
    set repeater [odb::dbInst_create [block] $root_master "${clock}_repeater"]
    $repeater setLocation [expr {($root_x + $far_x) / 2}] [expr {($root_y + $far_y) / 2}]
    $repeater setPlacementStatus PLACED
    set branch [odb::dbNet_create [block] "${clock}_trunk_far"]
    $branch setSigType CLOCK
    foreach pin $loads {
        $pin disconnect
        $pin connect $branch
    }
    [$repeater findITerm A] connect $trunk
    [$repeater findITerm X] connect $branch
}

# leaves of each clock that no clock gate feeds
proc ungated_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set flops 0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set master [[$pin getInst] getMaster]
            if {[regexp {__(clk)?buf_} [$master getName]]} {
                lappend pending [[[$pin getInst] findITerm X] getNet]
            } elseif {[$master isSequential] && ![string match *sdlclkp* [$master getName]]} {
                set flops 1
            }
        }
        if {$flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

foreach {pin root} $sram_clocks {
    lassign [$pin getAvgXY] found x y
    set nearest ""
    foreach leaf [ungated_leaves $root] {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    $pin connect $nearest
}
detailed_placement

# The port budgets count from the mean arrival at the registers, so the constraints are read again
# with the tree in place.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
report_clock_skew -setup > $out/skew_before_repair.rpt
report_worst_slack -max > $out/summary_before_repair.rpt
report_worst_slack -min >> $out/summary_before_repair.rpt

# timing repair at both corners
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose -report_file_name $out/check_placement.rpt
global_connect
write_db $out/dedisp.odb

# reports with estimated wires
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner > $out/skew_$corner.rpt
    report_clock_skew -hold -scenes $corner >> $out/skew_$corner.rpt
    report_clock_latency -scenes $corner > $out/latency_$corner.rpt
}

# clock arrival at the slow corner by kind of sink
set sinks [dict create]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach pin {clk0 clk1} {
            dict lappend sinks sram [get_pins "[$inst getName]/$pin"]
        }
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![$master isSequential]} continue
    set pin [get_pins "[$inst getName]/CLK"]
    if {[string match *sdlclkp* [$master getName]]} {
        dict lappend sinks "clock gate" $pin
    } elseif {[string match *gclk* [[$clock getNet] getName]]} {
        dict lappend sinks "gated flop" $pin
    } elseif {[string match *clk_cfg* [[$clock getNet] getName]]} {
        dict lappend sinks "clk_cfg flop" $pin
    } else {
        dict lappend sinks "clk_core flop" $pin
    }
}
set report [open $out/sink_latency.rpt w]
puts $report [format "%-14s %6s %8s %8s %8s" sink count min mean max]
dict for {kind pins} $sinks {
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    puts $report [format "%-14s %6d %8.3f %8.3f %8.3f" $kind [llength $arrivals] [lindex $arrivals 0] \
        [expr {$total / [llength $arrivals]}] [lindex $arrivals end]]
}
close $report
set summary [open $out/summary.rpt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check type} {setup max hold min} {
        puts $summary [format "%-5s %-6s wns %8.3f ns  tns %10.3f ns" $corner $check \
            [expr {1e9 * [sta::worst_slack_scene $scene $type]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $type]}]]
    }
}
close $summary
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 3 > $out/hold.rpt
report_worst_paths $out/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
