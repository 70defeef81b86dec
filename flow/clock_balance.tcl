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
# 90th percentile of the earliest sinks of the leaves below it against a target 0.20 ns before
# the latest sink of the tree, taken once in the first round. One cell then serves a whole group
# or branch, and a few late leaves neither set the target nor hold a branch back. No branch is
# delayed so far that its latest sink passes the latest sink of the tree. Leaves whose earliest
# sink is up to 0.15 ns before the target are left alone, so the sinks end within about 0.35 ns
# of the latest, inside the 0.45 ns bound on the spread with room for the routed wires. Raising
# every leaf to the 95th percentile of all leaves, as record 014's run B did, took 604 delay
# cells and 2.1 mW of clock power.
# Delays at the slow corner in front of a clkbuf_16, as the tree of release 1.1 measured them on
# placement estimates (0.94 to 0.95, 0.58, 0.40 and 0.22 to 0.23 ns).
set delay_cells {
    0.95 sky130_fd_sc_hd__clkdlybuf4s50_2
    0.58 sky130_fd_sc_hd__clkdlybuf4s25_2
    0.40 sky130_fd_sc_hd__clkdlybuf4s15_2
    0.23 sky130_fd_sc_hd__clkbuf_2
}

# the mean, earliest and latest arrival at the sinks of each leaf net, and the nets below each net
proc clock_graph {clock} {
    global arrival early late children
    set arrival [dict create]
    set early [dict create]
    set late [dict create]
    set children [dict create]
    set pending [list [[[block] findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set times {}
        dict set children $net {}
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[clock_sink $pin]} {
                set name [[$pin getMTerm] getName]
                lappend times [get_property [get_pins "[$inst getName]/$name"] arrival_max_rise]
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
        if {[llength $times]} {
            dict set arrival $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict set early $net [tcl::mathfunc::min {*}$times]
            dict set late $net [tcl::mathfunc::max {*}$times]
        }
    }
}

proc percentile {values fraction} {
    set values [lsort -real $values]
    lindex $values [expr {int($fraction * ([llength $values] - 1))}]
}
# The lag of a net is how far the 90th percentile of the earliest sinks of the leaves below it
# falls behind the target. Its room is what its latest sink may be delayed before it passes the
# latest sink of the whole tree, so that a delay cell never makes the tree's latest sink later.
# Earliest and latest sinks, not leaf means, since the bound is on the spread over every sink:
# balanced on leaf means, release 1.1's candidate left 0.35 ns between the means and 0.46 ns
# between the sinks at sign-off (record 015). Returns {earliest latest} of each leaf below.
proc leaf_lag {net target} {
    global early late children lag room
    set below [expr {[dict exists $early $net] ? [list [list [dict get $early $net] [dict get $late $net]]] : {}}]
    foreach child [dict get $children $net] {
        lappend below {*}[leaf_lag $child $target]
    }
    if {[llength $below]} {
        dict set lag $net [expr {$target - [percentile [lmap leaf $below {lindex $leaf 0}] 0.9]}]
        dict set room $net [expr {$::balance_ceiling - [tcl::mathfunc::max {*}[lmap leaf $below {lindex $leaf 1}]]}]
    } else {
        dict set lag $net 0.0
        dict set room $net 0.0
    }
    return $below
}

# Cells go in while the lag left is over 0.15 ns. On the routed extraction (balance_fine set by
# flow/close.tcl) a cell may pass the lag by up to 0.08 ns, so that the smallest (0.23 ns) serves
# every lag over 0.15 ns: with 0.05 ns, lags of 0.15 to 0.18 ns got no cell, and a leaf 0.178 ns
# behind the target in record 016's second closure round stayed there. No cell then takes the
# branch's latest sink past the latest sink of the tree (room). The tree and global-route stages,
# on estimated wires, keep the rule of release 1.1's earlier runs (a cell passes the lesser of lag
# and room by at most 0.05 ns): the finer rule was measured on the routed tree only (record 016,
# run S1'), and the estimates miss a leaf by more than the 0.03 ns that it adds.
set balance_fine 0
proc add_delay {net lag room} {
    global delay_cells inserted delay_count delay_prefix balance_fine
    if {!$balance_fine} {
        set lag [expr {min($lag, $room)}]
    }
    set driver [[$net getFirstOutput] getInst]
    set input [clock_input $driver]
    set added 0.0
    foreach {delay master} $delay_cells {
        while {$lag - $added > 0.15 && ($balance_fine ?
                ($delay <= $lag - $added + 0.08 && $added + $delay <= $room) :
                $delay <= $lag - $added + 0.05)} {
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
    set lag_left [expr {[dict get $lag $net] - $credit}]
    set room_left [expr {[dict get $room $net] - $credit}]
    if {$lag_left > 0.15 && [$net getFirstOutput] ne "NULL"} {
        set credit [expr {$credit + [add_delay $net $lag_left $room_left]}]
    }
    foreach child [dict get $children $net] {
        balance $child $credit
    }
}

# estimate: the command that gives the parasitics; before and after: commands run around the
# insertion of the round's delay cells (after legalizes them)
proc balance_clock {clock rounds report {estimate {estimate_parasitics -placement}} {before {}} \
    {after detailed_placement}} {
    global arrival early late lag room inserted
    set log [open $report a]
    for {set round 1} {$round <= $rounds} {incr round} {
        {*}$estimate
        clock_graph $clock
        set times [lsort -real [dict values $arrival]]
        set earliest [tcl::mathfunc::min {*}[dict values $early]]
        set latest [tcl::mathfunc::max {*}[dict values $late]]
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
        puts $log [format "%s  leaves %d  earliest sink %.3f  median leaf %.3f  latest sink %.3f  target %.3f  delay cells %d" \
            $clock [llength $times] $earliest [lindex $times [expr {[llength $times] / 2}]] $latest \
            $::balance_target($clock) $inserted]
        if {$inserted == 0} break
        {*}$after
    }
    close $log
}
