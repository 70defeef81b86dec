# Clock-tree helpers and the balance of the tree by delay cells, shared by the clock-tree stage
# (on placement estimates) and the global-route stage (on the global router's wires).
# clock tree cells and sinks
proc clock_buffer {inst} {
    regexp {__(clkbuf|clkdlybuf4s[0-9]+)_} [[$inst getMaster] getName]
}
proc clock_input {inst} {
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK]
    }
    return $pin
}
proc clock_sink {pin} {
    set inst [$pin getInst]
    set master [$inst getMaster]
    expr {[$master isBlock] || ([$master isSequential] && ![string match *sdlclkp* [$master getName]])}
}
proc clock_nets {} {
    set nets {}
    foreach net [[block] getNets] {
        if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

# New cells and nets take a prefix of the stage that adds them: clkbuf_leaf_fix_ and clknet_delay_
# in the clock-tree stage, clkbuf_route_fix_ and clknet_route_delay_ in the global-route stage.
set buffer_count 0
set delay_count 0
set buffer_prefix clkbuf_leaf_fix_
set delay_prefix clknet_delay_
proc add_buffer {master x y input output} {
    global buffer_count buffer_prefix
    set name "$buffer_prefix[incr buffer_count]"
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    return $buffer
}

# The groups' trees differ in depth and wire, and the gated trees hang a gate below the others.
# Delay cells go in front of the highest buffer or gate whose leaves arrive early, judged by the
# 90th percentile of the leaves below it against a target 0.20 ns before the latest leaf, taken
# once in the first round. One cell then serves a whole group or branch, and a few late leaves
# neither set the target nor hold a branch back. No branch is delayed so far that its latest leaf
# passes the latest leaf of the tree. Leaves up to 0.15 ns before the target are left alone, so
# the leaves end within about 0.35 ns of the latest, inside the 0.45 ns bound on the spread with
# room for the routed wires. Raising every leaf to the 95th percentile of all leaves, as record
# 014's run B did, took 604 delay cells and 2.1 mW of clock power; with the inner levels on
# clkbuf_8 (flow/cts.tcl) the latest leaf stands 0.26 ns above that percentile, so that it would
# leave the spread near 0.48 ns.
# Delays at the slow corner in front of a clkbuf_16, as the tree of release 1.1 measured them on
# placement estimates (0.94 to 0.95, 0.58, 0.40 and 0.22 to 0.23 ns).
set delay_cells {
    0.95 sky130_fd_sc_hd__clkdlybuf4s50_2
    0.58 sky130_fd_sc_hd__clkdlybuf4s25_2
    0.40 sky130_fd_sc_hd__clkdlybuf4s15_2
    0.23 sky130_fd_sc_hd__clkbuf_2
}

# mean arrival at the sinks of each leaf net, and the nets below each net
proc clock_graph {clock} {
    global arrival children
    set arrival [dict create]
    set children [dict create]
    set pending [list [[[block] findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set total 0.0
        set count 0
        dict set children $net {}
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[clock_sink $pin]} {
                set name [[$pin getMTerm] getName]
                set total [expr {$total + [get_property [get_pins "[$inst getName]/$name"] arrival_max_rise]}]
                incr count
                continue
            }
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm GCLK]
            }
            if {$output eq "NULL" && [string match *__diode_* [[$inst getMaster] getName]]} {
                # an antenna diode on a routed clock net
                continue
            }
            if {$output eq "NULL"} {
                error "clock net [$net getName] drives [$inst getName], neither a buffer nor a sink"
            }
            set below [$output getNet]
            if {$below eq "NULL"} continue
            dict lappend children $net $below
            lappend pending $below
        }
        if {$count} {
            dict set arrival $net [expr {$total / $count}]
        }
    }
}

# arrivals of the leaves below a net, and the lag of their 90th percentile behind the target
proc percentile {values fraction} {
    set values [lsort -real $values]
    lindex $values [expr {int($fraction * ([llength $values] - 1))}]
}
# The room of a net is what its latest leaf may be delayed before it passes the latest leaf of the
# whole tree, so that a delay cell never makes the tree's latest leaf later.
proc leaf_lag {net target} {
    global arrival children lag room
    set below [expr {[dict exists $arrival $net] ? [list [dict get $arrival $net]] : {}}]
    foreach child [dict get $children $net] {
        lappend below {*}[leaf_lag $child $target]
    }
    dict set lag $net [expr {[llength $below] ? $target - [percentile $below 0.9] : 0.0}]
    dict set room $net [expr {[llength $below] ? $::balance_ceiling - [tcl::mathfunc::max {*}$below] : 0.0}]
    return $below
}

proc add_delay {net need} {
    global delay_cells inserted delay_count delay_prefix
    set driver [[$net getFirstOutput] getInst]
    set input [clock_input $driver]
    set added 0.0
    foreach {delay master} $delay_cells {
        while {$need - $added > 0.15 && $delay <= $need - $added + 0.05} {
            set upstream [$input getNet]
            set branch [odb::dbNet_create [block] "$delay_prefix[incr delay_count]"]
            incr inserted
            $branch setSigType CLOCK
            $input disconnect
            $input connect $branch
            lassign [$driver getLocation] x y
            set input [[add_buffer $master $x $y $upstream $branch] findITerm A]
            set added [expr {$added + $delay}]
        }
    }
    return $added
}

proc balance {net credit} {
    global lag room children
    set need [expr {min([dict get $lag $net], [dict get $room $net]) - $credit}]
    if {$need > 0.15 && [$net getFirstOutput] ne "NULL"} {
        set credit [expr {$credit + [add_delay $net $need]}]
    }
    foreach child [dict get $children $net] {
        balance $child $credit
    }
}

# estimate: the command that gives the parasitics; before and after: commands run around the
# insertion of the round's delay cells (after legalizes them)
proc balance_clock {clock rounds report {estimate {estimate_parasitics -placement}} {before {}} \
    {after detailed_placement}} {
    global arrival lag room inserted
    set log [open $report a]
    for {set round 1} {$round <= $rounds} {incr round} {
        {*}$estimate
        clock_graph $clock
        set times [lsort -real [dict values $arrival]]
        set latest [lindex $times end]
        set lag [dict create]
        set room [dict create]
        set ::balance_ceiling $latest
        set inserted 0
        set root [[[block] findBTerm $clock] getNet]
        if {![info exists ::balance_target($clock)]} {
            set ::balance_target($clock) [expr {$latest - 0.20}]
        }
        leaf_lag $root $::balance_target($clock)
        if {$before ne ""} {
            {*}$before
        }
        balance $root 0.0
        puts $log [format "%s  leaves %d  earliest %.3f  median %.3f  latest %.3f  target %.3f  delay cells %d" \
            $clock [llength $times] [lindex $times 0] [lindex $times [expr {[llength $times] / 2}]] $latest \
            $::balance_target($clock) $inserted]
        if {$inserted == 0} break
        {*}$after
    }
    close $log
}
