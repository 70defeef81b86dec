source flow/setup.tcl
read_db build/dedisp/stitch/dedisp.odb
set out build/dedisp/cts

# slow and fast corners, with the srams at their typical view in both
define_corners slow fast
read_liberty -corner slow $cells_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cells_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# The timer refuses a second library of the same name, so the fast corner reads a renamed copy.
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

# clock tree
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 40 \
    -apply_ndr none -dont_use_dummy_load

repair_clock_nets -max_wire_length 400

# The builder drives up to 32 leaf buffers from one clkbuf_4, whose slew then breaks the limit,
# so every buffer that feeds other clock buffers takes the largest size.
foreach inst [[block] getInsts] {
    if {![string match *__clkbuf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [string match *__clkbuf_* [[[$pin getInst] getMaster] getName]]} {
            $inst swapMaster $root_master
            break
        }
    }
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
report_clock_skew -setup > $out/skew.rpt
report_clock_skew -hold >> $out/skew.rpt
report_clock_latency > $out/latency.rpt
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
