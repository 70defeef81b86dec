source flow/setup.tcl
read_db build/dedisp/spares/dedisp.odb
set out build/dedisp/cts

file mkdir $out
read_corners $out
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

# Repeaters every 500 um or less along a path between two points, the last net returned. The path
# keeps off the macros: on the straight line of release 1.0 the first stretch of the north-east leg
# crossed P2, and the router took it round the macro through the next gap, at twice the wire that
# the balance had estimated (record 013). The path is the shortest one on a 10 um grid that stays
# 5 um clear of every macro, with as few bends as such a path allows. A repeater goes wherever the
# path turns back on itself, so that each stretch runs one way in x and in y and its estimated wire,
# the distance between its ends, is the wire that the router can give it. On a leg from the hub the
# first repeater sits at most first_stretch from it, so that the hub, which feeds every leg, sees
# short wires only. A clkbuf_16 drives 500 um of met3 (about 0.11 pF with the next input) at about
# 0.2 ns of slew at the slow corner, and longer stretches save little delay per um.
set repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set dbu [[block] getDbUnitsPerMicron]
set stretch [expr {500.0 * $dbu}]
set first_stretch [expr {120.0 * $dbu}]
set short_turn [expr {25.0 * $dbu}]
source flow/paths.tcl

# points along the path at which repeaters go
proc leg_cuts {points first_stretch} {
    global stretch short_turn
    # runs that go one way in x and in y, split where the path turns back
    set runs {}
    set run [list [lindex $points 0]]
    set sx 0
    set sy 0
    foreach point [lrange $points 1 end] {
        lassign [lindex $run end] px py
        lassign $point x y
        set dx [expr {$x > $px ? 1 : ($x < $px ? -1 : 0)}]
        set dy [expr {$y > $py ? 1 : ($y < $py ? -1 : 0)}]
        # a turn back shorter than 25 um, where the grid meets an end, costs no repeater
        set back [expr {abs($x - $px) + abs($y - $py)}]
        if {($dx && $sx && $dx != $sx) || ($dy && $sy && $dy != $sy)} {
            if {$back < $short_turn} {
                lappend run $point
                continue
            }
            lappend runs $run
            set run [list [list $px $py]]
            set sx 0
            set sy 0
        }
        if {$dx} {
            set sx $dx
        }
        if {$dy} {
            set sy $dy
        }
        lappend run $point
    }
    lappend runs $run
    set cuts {}
    set first 1
    foreach run $runs {
        # length of the run and the point at a given length along it
        set length 0.0
        foreach a [lrange $run 0 end-1] b [lrange $run 1 end] {
            set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        }
        set offsets {}
        set from 0.0
        if {$first && $first_stretch > 0 && $length > $first_stretch} {
            lappend offsets $first_stretch
            set from $first_stretch
        }
        set first 0
        set count [expr {max(0, int(ceil(($length - $from) / $stretch)) - 1)}]
        for {set k 1} {$k <= $count} {incr k} {
            lappend offsets [expr {$from + ($length - $from) * $k / ($count + 1.0)}]
        }
        foreach offset $offsets {
            set walked 0.0
            foreach a [lrange $run 0 end-1] b [lrange $run 1 end] {
                set piece [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
                if {$walked + $piece >= $offset} {
                    set f [expr {$piece > 0 ? ($offset - $walked) / $piece : 0.0}]
                    lappend cuts [list [expr {round([lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $f)}] \
                        [expr {round([lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $f)}]]
                    break
                }
                set walked [expr {$walked + $piece}]
            }
        }
        if {$run ne [lindex $runs end]} {
            lappend cuts [lindex $run end]
        }
    }
    return $cuts
}

proc buffered_leg {upstream x0 y0 x1 y1 name {first_stretch 0}} {
    global repeater_master
    set points [leg_path $x0 $y0 $x1 $y1]
    set cuts [leg_cuts $points $first_stretch]
    set i 0
    foreach cut $cuts {
        lassign $cut x y
        incr i
        set below [odb::dbNet_create [block] "${name}_$i"]
        $below setSigType CLOCK
        set repeater [odb::dbInst_create [block] $repeater_master "${name}_repeater_$i"]
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $upstream
        [$repeater findITerm X] connect $below
        set upstream $below
    }
    puts "$name: $i repeaters on a path of [llength $points] corners: [join [lmap point $points {format (%.0f,%.0f) {*}[lmap v $point {microns $v}]}] { }]"
    return $upstream
}

# mean position of a list of pins
proc centre {pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        if {[[[$pin getInst] getMaster] isBlock]} {
            lassign [$pin getAvgXY] found x y
        } else {
            lassign [[$pin getInst] getLocation] x y
        }
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# Tree cells are legalized where they are put, reported with how far that moved them, and then
# locked, so that no later legalization moves them off the wires planned for them.
proc place_tree_cells {cells report} {
    foreach {inst x y} $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach {inst x y} $cells {
        lassign [$inst getLocation] lx ly
        puts $report [format "%-40s planned %8.2f %8.2f  legal %8.2f %8.2f  moved %6.2f um" [$inst getName] \
            [microns $x] [microns $y] [microns $lx] [microns $ly] [microns [expr {abs($lx - $x) + abs($ly - $y)}]]]
        $inst setPlacementStatus LOCKED
    }
}

# The clk_core registers fall into three strips, south of row A's top edge, between the rows, and
# north of row B's lower edge, and each strip into a west and an east half. Each such group, and the
# sram clock pins of each macro row, gets a tree of its own under a driver at the centre of its
# sinks, so that a whole group is balanced against the others at that one buffer. A single tree
# over the north strip left the read registers beside P0 and P1 0.9 ns behind the fine lanes. The
# drivers hang on a hub at the centre of the middle strip, reached from the root by repeaters.
set row_a_top 0
set row_b_bottom 1e12
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match u_partial/* [$inst getName]]} {
        set row_b_bottom [expr {min($row_b_bottom, [$box yMin])}]
    } else {
        set row_a_top [expr {max($row_a_top, [$box yMax])}]
    }
}
set trunk [[block] findNet clk_core_trunk]
set middle_x [expr {([[[block] getDieArea] xMin] + [[[block] getDieArea] xMax]) / 2}]
set strips [dict create]
foreach pin [$trunk getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
        # Each macro row's clock pins face south (port 0) or north (port 1), and each face gets a
        # tree of its own along its channel: a single tree over a row crossed its macros, and the
        # global router took the far pins round them (0.7 ns late on P3 at the slow corner).
        set strip [expr {[string match u_partial/* [$inst getName]] ? "sram_partial" : "sram_history"}]
        set box [$inst getBBox]
        lassign [$pin getAvgXY] found pin_x pin_y
        append strip [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? "_south" : "_north"}]
    } else {
        set strip [expr {$y < $row_a_top ? "south" : ($y < $row_b_bottom ? "middle" : "north")}]
        append strip [expr {$x < $middle_x ? "_west" : "_east"}]
    }
    dict lappend strips $strip $pin
}
# The hub and each group driver go to the point nearest the centre of their sinks that is clear of
# the macros (the sram groups' centres lie inside their rows), are legalized and locked, and only
# then are the legs planned between their legal places.
set tree_report [open $out/tree_cells.rpt w]
set hub [odb::dbInst_create [block] $repeater_master clk_core_hub_driver]
set cells [list $hub {*}[clear_point {*}[centre [concat [dict get $strips middle_west] [dict get $strips middle_east]]]]]
set drivers [dict create]
dict for {strip pins} $strips {
    set driver [odb::dbInst_create [block] $repeater_master "clk_core_${strip}_driver"]
    dict set drivers $strip $driver
    lappend cells $driver {*}[clear_point {*}[centre $pins]]
}
place_tree_cells $cells $tree_report
lassign [$hub getLocation] hub_x hub_y
lassign [[$trunk getFirstOutput] getAvgXY] found root_x root_y
set hub_input [buffered_leg $trunk $root_x $root_y $hub_x $hub_y clk_core_trunk]
set hub_net [odb::dbNet_create [block] clk_core_hub]
$hub_net setSigType CLOCK
[$hub findITerm A] connect $hub_input
[$hub findITerm X] connect $hub_net
set strip_nets {}
dict for {strip pins} $strips {
    set driver [dict get $drivers $strip]
    lassign [$driver getLocation] x y
    set net [odb::dbNet_create [block] "clk_core_$strip"]
    $net setSigType CLOCK
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    [$driver findITerm A] connect [buffered_leg $hub_net $hub_x $hub_y $x $y "clk_core_${strip}_leg" $first_stretch]
    [$driver findITerm X] connect $net
    lappend strip_nets $net
    puts "strip $strip: [llength $pins] sinks, driver at [microns $x] [microns $y]"
}
set repeaters {}
foreach inst [[block] getInsts] {
    if {[string match clk_core_*_repeater_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend repeaters $inst $x $y
    }
}
place_tree_cells $repeaters $tree_report
close $tree_report

# The leaves take up to 20 sinks within 60 um, about 70 fF of pins and wire, on a clkbuf_8; each
# leaf whose clock pins see more than 0.17 ns of slew at the slow corner is made a clkbuf_16 below,
# which keeps them near 0.1 ns at the typical corner. With clkbuf_16 at every leaf, as in release
# 1.0 and record 014's run B, the 254 leaf buffers drew 6.0 mW of run B's 26.6 mW of clock power
# over the workload, 3.3 mW of it inside the cells. Dummy loads are left out, because the builder
# stops on them (CTS-0118, no physical master for inv_6).
set gated_nets {}
foreach net [[block] getNets] {
    if {[string match *gclk [$net getName]]} {
        lappend gated_nets $net
    }
}
# The builder splits the list at spaces, so the names go in as one string, braces left out.
set tree_nets [join [lmap net [concat $strip_nets $gated_nets [[block] findNet clk_cfg_trunk]] {$net getName}] " "]
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_16} -clk_nets $tree_nets \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
    -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8 \
    -macro_clustering_size 4 -macro_clustering_max_diameter 200 -apply_ndr none -dont_use_dummy_load
repair_clock_nets

source flow/clock_balance.tcl

# The clk_cfg trunk from its root buffer to the tree's first buffer gets repeaters too.
set trunk [[block] findNet clk_cfg_trunk]
set loads [lmap pin [$trunk getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
lassign [centre $loads] x1 y1
lassign [[$trunk getFirstOutput] getAvgXY] found x0 y0
set upstream [buffered_leg $trunk $x0 $y0 $x1 $y1 clk_cfg_trunk]
if {$upstream ne $trunk} {
    foreach load $loads {
        $load disconnect
        $load connect $upstream
    }
}
detailed_placement

# The builder hangs some registers straight on branch nets of the tree, up to 300 um from the
# branch buffer, where their clock slew reaches 0.3 ns at the typical corner. Those registers get
# leaf buffers of their own, in groups of at most twelve by position.
set moved 0
foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} continue
    set sinks {}
    set branches 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        if {[clock_sink $pin]} {
            lassign [[$pin getInst] getLocation] x y
            lappend sinks [list $x $y $pin]
        } else {
            incr branches
        }
    }
    if {$branches == 0 || [llength $sinks] == 0} continue
    set sinks [lsort -integer -index 0 $sinks]
    for {set first 0} {$first < [llength $sinks]} {incr first 12} {
        set group [lmap sink [lrange $sinks $first [expr {$first + 11}]] {lindex $sink 2}]
        set leaf [odb::dbNet_create [block] "clknet_leaf_fix_[expr {$buffer_count + 1}]"]
        $leaf setSigType CLOCK
        foreach pin $group {
            $pin disconnect
            $pin connect $leaf
            incr moved
        }
        add_buffer sky130_fd_sc_hd__clkbuf_8 {*}[centre $group] $net $leaf
    }
}
puts "moved $moved registers from branch nets to $buffer_count leaf buffers"

# The builder leaves some leaves spread over twice its cluster diameter and more. Such a leaf is
# split into groups that span at most 80 um, in x order. The first group keeps the leaf buffer, moved
# to its centre, and each other group gets a buffer of its own beside it on the same parent net, so
# that every register stays at the depth of the leaves around it.
set span_limit [expr {round(120.0 * [[block] getDbUnitsPerMicron])}]
set group_span [expr {round(80.0 * [[block] getDbUnitsPerMicron])}]
proc span {sinks} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
set spread 0
foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} continue
    set sinks {}
    set branches 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        if {[clock_sink $pin]} {
            lassign [[$pin getInst] getLocation] x y
            lappend sinks [list $x $y $pin]
        } else {
            incr branches
        }
    }
    if {$branches > 0 || [llength $sinks] < 2 || [span $sinks] <= $span_limit} continue
    set groups {}
    set group {}
    foreach sink [lsort -integer -index 0 $sinks] {
        if {[llength $group] && [span [concat $group [list $sink]]] > $group_span} {
            lappend groups $group
            set group {}
        }
        lappend group $sink
    }
    lappend groups $group
    set leaf_buffer [$driver getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    $leaf_buffer setLocation {*}[centre [lmap sink [lindex $groups 0] {lindex $sink 2}]]
    foreach group [lrange $groups 1 end] {
        set pins [lmap sink $group {lindex $sink 2}]
        set leaf [odb::dbNet_create [block] "clknet_leaf_fix_[expr {$buffer_count + 1}]"]
        $leaf setSigType CLOCK
        foreach pin $pins {
            $pin disconnect
            $pin connect $leaf
        }
        add_buffer sky130_fd_sc_hd__clkbuf_8 {*}[centre $pins] $parent $leaf
    }
    incr spread
}
puts "split $spread spread leaves"

detailed_placement

# The two clock pins of a macro lie up to 1,000 um apart, and the builder's macro clusters left
# them on nets that gave 0.84 ns of slew at the slow corner once routed. Each sram clock pin gets a
# leaf buffer of its own beside it, and the long nets that then feed those buffers are split below.
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {![string match clk* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        set leaf [odb::dbNet_create [block] "clknet_leaf_fix_[expr {$buffer_count + 1}]"]
        $leaf setSigType CLOCK
        $pin disconnect
        $pin connect $leaf
        lassign [$pin getAvgXY] found x y
        add_buffer sky130_fd_sc_hd__clkbuf_8 $x $y $net $leaf
    }
}
detailed_placement

# The builder leaves branch nets whose far loads see up to 0.78 ns of slew at the slow corner.
# The loads of such a net are split into groups of four by position, each behind a buffer of its
# own halfway between the driver and the group, before the tree is balanced.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# A clkbuf_8 that drives clock pins stays one where the slow corner's slew at those pins is at most
# 0.17 ns on placement estimates. The typical corner's slew there was 0.58 to 0.69 times the slow
# one's, so that leaves about 0.11 ns of the 150 ps that sign-off allows at the typical corner, and
# room for the routed wire; a clkbuf_8 leaf of 20 sinks reached 0.150 ns at the typical corner.
estimate_parasitics -placement
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set upsized 0
foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_8"} continue
    set worst 0.0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal] || [clock_buffer [$pin getInst]]} continue
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set worst [expr {max($worst, [get_property [get_pins $name] slew_max_rise])}]
    }
    if {$worst > 0.17} {
        $inst swapMaster $leaf_master
        incr upsized
    }
}
puts "clkbuf_8 drivers of clock pins made clkbuf_16 for slew: $upsized"

proc split_slow_nets {limit} {
    for {set round 1} {$round <= 2} {incr round} {
        estimate_parasitics -placement
        set split 0
        foreach net [clock_nets] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set loads {}
            set worst 0.0
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set inst [$pin getInst]
                if {[[$inst getMaster] isBlock]} continue
                set name [[$pin getMTerm] getName]
                set worst [expr {max($worst, [get_property [get_pins "[$inst getName]/$name"] slew_max_rise])}]
                lassign [$inst getLocation] x y
                lappend loads [list $x $y $pin]
            }
            if {$worst < $limit || [llength $loads] < 2} continue
            set loads [lsort -integer -index 0 $loads]
            set size [expr {min(4, ([llength $loads] + 1) / 2)}]
            for {set first 0} {$first < [llength $loads]} {incr first $size} {
                set group [lmap load [lrange $loads $first [expr {$first + $size - 1}]] {lindex $load 2}]
                set branch [odb::dbNet_create [block] "clknet_leaf_fix_[expr {$::buffer_count + 1}]"]
                $branch setSigType CLOCK
                foreach pin $group {
                    $pin disconnect
                    $pin connect $branch
                }
                lassign [centre $group] group_x group_y
                lassign [[$driver getInst] getLocation] driver_x driver_y
                add_buffer sky130_fd_sc_hd__clkbuf_16 [expr {($group_x + $driver_x) / 2}] \
                    [expr {($group_y + $driver_y) / 2}] $net $branch
                incr split
            }
        }
        puts "slew round $round: $split buffers added"
        detailed_placement
        if {$split == 0} break
    }
}
split_slow_nets 0.4

file delete $out/balance.rpt
foreach clock {clk_core clk_cfg} {
    balance_clock $clock 4 $out/balance.rpt
}

# The delay cells load some branch nets past the slew limit again. Those are split once more, and
# the tree balanced again around the new buffers.
split_slow_nets 0.45
balance_clock clk_core 2 $out/balance.rpt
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

# the clock port above a clock net, and whether a clock gate lies between
proc clock_source {net} {
    set gated 0
    while {[llength [$net getBTerms]] == 0} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match *sdlclkp* [[$driver getMaster] getName]]} {
            set gated 1
        }
        set net [[clock_input $driver] getNet]
    }
    list [[lindex [$net getBTerms] 0] getName] $gated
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
        continue
    }
    lassign [clock_source [$clock getNet]] port gated
    if {$gated} {
        dict lappend sinks "gated flop" $pin
    } elseif {$port eq "clk_cfg"} {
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
report_corners $out/summary.rpt
source flow/arrival.tcl
set problems {}
set sinks [arrival_trace problems]
set report [open $out/arrival.rpt w]
puts $report "clk_core arrival at the slow corner, placement estimates, ns"
puts $report ""
arrival_report $sinks $report problems
puts $report ""
driver_report $report
foreach problem $problems {
    puts $report "problem: $problem"
}
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 3 > $out/hold.rpt
report_worst_paths $out/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
