# Revision 2 as a metal-only change: the cells of eco/rev2/patch.v are mapped onto free spares of the
# start database, reconnected, and only the nets whose pins changed are routed again. No cell is
# added, removed, moved or resized, fill included, and the wires and vias on via4 and met5 are held.
source flow/setup.tcl
source flow/reroute.tcl
read_db $::env(MECO_DB)
source flow/paths.tcl
set out $::env(MECO_OUT)
set dry [expr {[info exists ::env(MECO_DRY)] && $::env(MECO_DRY)}]
file mkdir $out

# A Verilog name and its net in the database, where brackets of a flattened name are escaped.
proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

# patch netlist
proc read_patch {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    set tokens {}
    set pattern {\(\*[^*]*\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'b[01]|[0-9]+|[()\[\]:.,;]}
    foreach token [regexp -all -inline $pattern $text] {
        lappend tokens $token
    }
    set ports {}
    set cells {}
    set statement {}
    foreach token $tokens {
        lappend statement $token
        if {$token ne ";"} continue
        set word [lindex $statement 0]
        if {$word eq "module"} {
            set ports [patch_ports [lrange $statement 3 end-2]]
        } elseif {$word ni {wire endmodule}} {
            lappend cells [patch_cell $statement]
        }
        set statement {}
    }
    return [list $ports $cells]
}

# ports: name, direction, and the net whose loads an output takes
proc patch_ports {tokens} {
    set ports {}
    set replaces ""
    set direction ""
    set range {}
    for {set i 0} {$i < [llength $tokens]} {incr i} {
        set token [lindex $tokens $i]
        if {[regexp {^\(\*\s*replaces\s*=\s*"([^"]+)"\s*\*\)$} $token -> replaced]} {
            set replaces $replaced
        } elseif {$token in {input output}} {
            set direction $token
            set range {}
        } elseif {$token eq "\["} {
            set range [list [lindex $tokens [expr {$i + 1}]] [lindex $tokens [expr {$i + 3}]]]
            incr i 4
        } elseif {$token ni {wire , ( )}} {
            set name [string trimleft $token \\]
            if {[llength $range]} {
                lassign $range high low
                for {set bit $low} {$bit <= $high} {incr bit} {
                    lappend ports [list "$name\[$bit\]" $direction ""]
                }
            } else {
                lappend ports [list $name $direction $replaces]
            }
            set replaces ""
        }
    }
    return $ports
}

# a cell: master, instance and its pins as a dictionary of pin and net, a constant given as 0 or 1
proc patch_cell {tokens} {
    lassign $tokens master name
    set pins [dict create]
    set i 3
    while {$i < [llength $tokens]} {
        if {[lindex $tokens $i] ne "."} {
            incr i
            continue
        }
        set pin [lindex $tokens [expr {$i + 1}]]
        set net [string trimleft [lindex $tokens [expr {$i + 3}]] \\]
        incr i 4
        if {[lindex $tokens $i] eq "\["} {
            append net "\[[lindex $tokens [expr {$i + 1}]]\]"
            incr i 3
        }
        if {[regexp {^[0-9]+'b([01])$} $net -> value]} {
            set net $value
        }
        dict set pins $pin $net
    }
    return [list $master $name $pins]
}

set units {writer u_writer regs u_regs cfg u_cfg sequencer u_seq output u_output}
lassign [read_patch eco/rev2/patch.v] patch_ports patch_cells
puts "meco: [llength $patch_cells] cells and [llength $patch_ports] ports in eco/rev2/patch.v"

# unit anchors, as flow/spares.tcl sets them
proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set slash [string first / $name]
    if {$slash < 0 || [$inst findITerm RESET_B] eq "NULL"} continue
    lassign [$inst getLocation] x y
    dict lappend anchor_x [string range $name 0 [expr {$slash - 1}]] $x
    dict lappend anchor_y [string range $name 0 [expr {$slash - 1}]] $y
}
set anchors [dict create]
foreach {unit prefix} $units {
    dict set anchors $unit [list [median [dict get $anchor_x $prefix]] [median [dict get $anchor_y $prefix]]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {pin} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        return [centre [$pin getInst]]
    }
    return [list $x $y]
}

# clock port behind buffers and inverter pairs, none behind a clock gate
proc clock_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "" : [$bterm getName]}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        if {[regexp {__(clk)?inv_} [$master getName]]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)} [$master getName]]} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# spares: free cells of the sets, by the cell type that their name gives
set spares [dict create]
set set_nets [dict create]
set scan_loads [dict create]
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(([a-z]+)_[0-9]+)_tie$} $name -> set_name]} {
        dict set set_nets $set_name 0 [[$inst findITerm LO] getNet]
        dict set set_nets $set_name 1 [[$inst findITerm HI] getNet]
        continue
    }
    if {![regexp {^spare_(([a-z]+)_[0-9]+)_([a-z0-9]+_[0-9]+)_[0-9]+$} $name -> set_name unit cell]} continue
    set free 1
    if {$cell eq "diode_2"} {
        set free [expr {[[$inst findITerm DIODE] getNet] eq "NULL"}]
    } elseif {[string match sdf* $cell]} {
        set net [[$inst findITerm D] getNet]
        set free [expr {$net ne "NULL" && [string match spare_*_low [$net getName]]}]
    } else {
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set free 0
            }
        }
    }
    if {!$free} continue
    set clock ""
    if {[$inst findITerm CLK] ne "NULL"} {
        set clock [clock_source [[$inst findITerm CLK] getNet]]
    }
    dict set spares $name [list $set_name $unit sky130_fd_sc_hd__$cell [centre $inst] $clock]
    # the scan path that a flop's output already drives
    if {[$inst findITerm Q] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
        foreach pin [[[$inst findITerm Q] getNet] getITerms] {
            if {[$pin isInputSignal]} {
                dict lappend scan_loads $name [pin_point $pin]
            }
        }
    }
}
puts "meco: [dict size $spares] free spare cells in [dict size $set_nets] sets"

# nets of one value through buffers, port nets aside
proc buffered {inst} {
    regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf4s)[0-9a-z]*_[0-9]+$} [[$inst getMaster] getName]
}
proc value_nets {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![buffered [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[llength [$net getBTerms]] == 0 && [$net getSigType] ne "CLOCK"} {
            lappend nets $net
        }
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [buffered $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $nets
}

# patch nets: inputs with the points of their pins, outputs with the net whose loads they take
set inputs [dict create]
set replaced [dict create]
foreach port $patch_ports {
    lassign $port name direction replaces
    if {$direction eq "output"} {
        set net [[block] findNet [layout_name $replaces]]
        if {$net eq "NULL"} {
            error "meco: $replaces, which $name replaces, is not in the database"
        }
        dict set replaced $name $net
        continue
    }
    set net [[block] findNet [layout_name $name]]
    if {$net eq "NULL"} {
        error "meco: the patch input $name is not in the database"
    }
    dict set inputs $name $net
}
set replaced_names [lmap net [dict values $replaced] {$net getName}]
# clocks stay as the spare flops have them
set clocks {}
foreach cell $patch_cells {
    if {[dict exists [lindex $cell 2] CLK]} {
        lappend clocks [dict get [lindex $cell 2] CLK]
    }
}
set choices [dict create]
dict for {name net} $inputs {
    if {$name in $clocks} continue
    # A replaced net is read at its driver, ahead of the cut.
    set nets [expr {[$net getName] in $replaced_names ? [list $net] : [value_nets $net]}]
    set points {}
    foreach member $nets {
        foreach pin [$member getITerms] {
            if {![string match spare_* [[$pin getInst] getName]]} {
                lappend points [concat [pin_point $pin] [list $member [[$pin getMTerm] getName]]]
            }
        }
    }
    if {![llength $points]} {
        error "meco: no net carries the patch input $name"
    }
    dict set choices $name $points
}
dict for {name net} $replaced {
    set points {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend points [concat [pin_point $pin] [list $net [[$pin getMTerm] getName]]]
        }
    }
    dict set choices $name $points
}

proc nearest_point {points x y} {
    set best {}
    set best_distance 1e18
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $point
        }
    }
    return $best
}

# cells, their unit, and the pins that pull them: clocks, resets and constants pull nowhere
set cell_master [dict create]
set cell_unit [dict create]
set cell_pins [dict create]
set net_cells [dict create]
foreach cell $patch_cells {
    lassign $cell master name pins
    dict set cell_master $name $master
    set unit ""
    foreach {candidate prefix} $units {
        if {[string match ${candidate}_* $name]} {
            set unit $candidate
        }
    }
    dict set cell_unit $name $unit
    dict set cell_pins $name $pins
    dict for {pin net} $pins {
        if {$net in {0 1} || $pin in {CLK RESET_B}} continue
        dict lappend net_cells $net $name
    }
}

# aims, from the unit's anchor toward the nearest pins of each cell's nets
set position [dict create]
dict for {name unit} $cell_unit {
    if {$unit ne ""} {
        dict set position $name [dict get $anchors $unit]
    } else {
        dict set position $name [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
    }
}
proc pull {name} {
    global cell_pins net_cells position choices
    lassign [dict get $position $name] x y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    dict for {pin net} [dict get $cell_pins $name] {
        if {$net in {0 1} || $pin in {CLK RESET_B}} continue
        if {[dict exists $choices $net]} {
            lassign [nearest_point [dict get $choices $net] $x $y] px py
            set sum_x [expr {$sum_x + $px}]
            set sum_y [expr {$sum_y + $py}]
            incr count
        }
        foreach other [dict get $net_cells $net] {
            if {$other eq $name} continue
            lassign [dict get $position $other] px py
            set sum_x [expr {$sum_x + $px}]
            set sum_y [expr {$sum_y + $py}]
            incr count
        }
    }
    if {$count == 0} {
        return [list $x $y]
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach name [dict keys $cell_master] {
        dict set next $name [pull $name]
    }
    set position $next
}

# nearest free spare to each aim, the unit's sets first and flops first
set order [concat [lmap {name master} $cell_master {expr {[string match *sdf* $master] ? $name : [continue]}}] \
    [lmap {name master} $cell_master {expr {[string match *sdf* $master] ? [continue] : $name}}]]
proc candidates {name taken} {
    global spares cell_master cell_unit cell_pins
    set master [dict get $cell_master $name]
    set unit [dict get $cell_unit $name]
    set clock ""
    if {[dict exists $cell_pins $name CLK]} {
        set clock [dict get $cell_pins $name CLK]
    }
    set own {}
    set all {}
    dict for {spare entry} $spares {
        lassign $entry set_name set_unit spare_master point spare_clock
        if {$spare_master ne $master || [dict exists $taken $spare] || $spare_clock ne $clock} continue
        lappend all $spare
        if {$set_unit eq $unit} {
            lappend own $spare
        }
    }
    return [expr {[llength $own] ? $own : $all}]
}
proc assign {} {
    global order position spares
    set taken [dict create]
    set mapping [dict create]
    foreach name $order {
        lassign [dict get $position $name] x y
        set best ""
        set best_distance 1e18
        foreach spare [candidates $name $taken] {
            lassign [lindex [dict get $spares $spare] 3] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $spare
            }
        }
        if {$best eq ""} {
            error "meco: no free spare [dict get $::cell_master $name] is left for $name"
        }
        dict set taken $best $name
        dict set mapping $name $best
    }
    return $mapping
}

set mapping [assign]

# Repeater chains: cells of no unit that drive one another, between a driver and loads of units.
# Their spares are chosen together, and each stretch is measured along a path clear of the
# macros, since a stretch straight across a macro row reads far shorter than the route through a
# gap that it must take.
proc grid_index {x y} {
    global grid_step grid_ny die
    lassign [clear_point $x $y] x y
    set i [expr {round(double($x - [$die xMin]) / $grid_step)}]
    set j [expr {round(double($y - [$die yMin]) / $grid_step)}]
    return [expr {$i * $grid_ny + $j}]
}
proc clear_distances {x y} {
    global grid_nx grid_ny grid_blocked grid_step
    set distance [lrepeat [expr {$grid_nx * $grid_ny}] -1]
    set start [grid_index $x $y]
    lset distance $start 0
    set front [list $start]
    set d 0
    while {[llength $front]} {
        incr d
        set next {}
        foreach index $front {
            set i [expr {$index / $grid_ny}]
            set j [expr {$index % $grid_ny}]
            foreach {ni nj} [list [expr {$i + 1}] $j [expr {$i - 1}] $j $i [expr {$j + 1}] $i [expr {$j - 1}]] {
                if {$ni < 0 || $nj < 0 || $ni >= $grid_nx || $nj >= $grid_ny} continue
                set other [expr {$ni * $grid_ny + $nj}]
                if {[lindex $distance $other] >= 0 || [lindex $grid_blocked $other]} continue
                lset distance $other $d
                lappend next $other
            }
        }
        set front $next
    }
    return [lmap value $distance {expr {$value * $grid_step}}]
}

set chains {}
dict for {name unit} $cell_unit {
    if {$unit ne ""} continue
    set input [dict get $cell_pins $name A]
    set driver ""
    foreach other [dict keys $cell_pins] {
        dict for {pin net} [dict get $cell_pins $other] {
            if {$net eq $input && $pin in {X Y Q}} {
                set driver $other
            }
        }
    }
    if {$driver eq "" || [dict get $cell_unit $driver] eq ""} continue
    set chain [list $name]
    while 1 {
        set output [dict get $cell_pins [lindex $chain end] X]
        set loads [lmap other [dict get $net_cells $output] {expr {$other eq [lindex $chain end] ? [continue] : $other}}]
        if {[llength $loads] == 1 && [dict get $cell_unit [lindex $loads 0]] eq ""} {
            lappend chain [lindex $loads 0]
        } else {
            break
        }
    }
    lappend chains [list $driver $chain $loads]
}
set stretches {}
foreach entry $chains {
    lassign $entry driver chain loads
    set taken [dict create]
    dict for {name spare} $mapping {
        if {$name ni $chain} {
            dict set taken $spare $name
        }
    }
    set pool [candidates [lindex $chain 0] $taken]
    lassign [lindex [dict get $spares [dict get $mapping $driver]] 3] start_x start_y
    set end_x 0
    set end_y 0
    foreach load $loads {
        lassign [lindex [dict get $spares [dict get $mapping $load]] 3] x y
        incr end_x $x
        incr end_y $y
    }
    set end_x [expr {$end_x / [llength $loads]}]
    set end_y [expr {$end_y / [llength $loads]}]
    set end_index [grid_index $end_x $end_y]
    set start_distances [clear_distances $start_x $start_y]
    set far [dict create]
    foreach spare $pool {
        dict set far $spare [clear_distances {*}[lindex [dict get $spares $spare] 3]]
    }
    # Chains of the right length, by dynamic programming over the pool: first the least longest
    # stretch, then the least sum of squares among the chains that keep to it.
    set choice {}
    foreach mode {longest squares} {
        set limit [expr {[llength $choice] ? [lindex $choice 0] : 1e18}]
        set best [dict create]
        foreach spare $pool {
            set length [lindex $start_distances [grid_index {*}[lindex [dict get $spares $spare] 3]]]
            if {$length >= 0 && $length <= $limit} {
                dict set best $spare [list [expr {$mode eq "longest" ? $length : double($length) * $length}] [list $spare]]
            }
        }
        for {set k 2} {$k <= [llength $chain]} {incr k} {
            set next [dict create]
            foreach spare $pool {
                set here [grid_index {*}[lindex [dict get $spares $spare] 3]]
                set found {}
                dict for {previous entry} $best {
                    lassign $entry cost path
                    if {$spare in $path} continue
                    set length [lindex [dict get $far $previous] $here]
                    if {$length < 0 || $length > $limit} continue
                    set total [expr {$mode eq "longest" ? max($cost, $length) : $cost + double($length) * $length}]
                    if {![llength $found] || $total < [lindex $found 0]} {
                        set found [list $total [concat $path [list $spare]]]
                    }
                }
                if {[llength $found]} {
                    dict set next $spare $found
                }
            }
            set best $next
        }
        set choice {}
        dict for {spare entry} $best {
            lassign $entry cost path
            set length [lindex [dict get $far $spare] $end_index]
            if {$length < 0 || $length > $limit} continue
            set total [expr {$mode eq "longest" ? max($cost, $length) : $cost + double($length) * $length}]
            if {![llength $choice] || $total < [lindex $choice 0]} {
                set choice [list $total $path]
            }
        }
        if {![llength $choice]} {
            error "meco: no spares can carry the chain [join $chain {, }]"
        }
    }
    set previous_distances $start_distances
    foreach name $chain spare [lindex $choice 1] {
        dict set mapping $name $spare
        set here [grid_index {*}[lindex [dict get $spares $spare] 3]]
        lappend stretches [list $name [microns [lindex $previous_distances $here]]]
        set previous_distances [dict get $far $spare]
    }
    lappend stretches [list "[lindex $chain end] to its loads" [microns [lindex $previous_distances $end_index]]]
}
set chained [concat {*}[lmap entry $chains {lindex $entry 1}]]

# Refinement: a cell moves to another free spare of its unit's sets, or trades places with a
# cell of the same master, while the sum over its nets of the square of the net's span falls.
# The square weighs long nets most, and they are the ones that break the slew limit. Each net
# counts by the square of its driver's weakness: the load in fF at which the driver's output
# reaches 0.45 ns at the slow corner (ss_100C_1v60, 0.3 ns at the input), which is some 10 fF, a
# wire of about 40 um, for the exclusive-or cells. Other drivers count by their size.
set loads_for_slew {
    nand2_2 53 nor2_2 24 a21oi_1 12 o21ai_1 12 xor2_1 12 xnor2_1 10 mux2_1 31 inv_2 62 buf_4 102
    dlygate4sd3_1 28 sdfrtp_1 33
}
proc net_weight_of {master} {
    global loads_for_slew
    if {![regexp {^sky130_fd_sc_hd__([a-z0-9]+_([0-9]+))$} $master -> cell size]} {
        return 1.0
    }
    if {[dict exists $loads_for_slew $cell]} {
        set load [dict get $loads_for_slew $cell]
    } else {
        set load [expr {$size == 0 ? 7 : 14 * $size}]
    }
    return [expr {(30.0 / $load) ** 2}]
}
set net_weight [dict create]
foreach cell $patch_cells {
    lassign $cell master name pins
    dict for {pin net} $pins {
        if {$pin in {X Y Q}} {
            dict set net_weight $net [net_weight_of $master]
        }
    }
}
dict for {name net} $inputs {
    set driver [$net getFirstOutput]
    if {![dict exists $net_weight $name]} {
        dict set net_weight $name [expr {$driver eq "NULL" ? 1.0 : [net_weight_of [[[$driver getInst] getMaster] getName]]}]
    }
}
proc net_span {net} {
    global net_cells mapping spares choices net_weight scan_loads
    set xs {}
    set ys {}
    foreach name [dict get $net_cells $net] {
        set spare [dict get $mapping $name]
        lassign [lindex [dict get $spares $spare] 3] x y
        lappend xs $x
        lappend ys $y
        if {[dict exists $scan_loads $spare]} {
            foreach point [dict get $scan_loads $spare] {
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
    }
    if {[dict exists $choices $net]} {
        set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        lassign [nearest_point [dict get $choices $net] $cx $cy] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {[dict get $net_weight $net] * $span * $span}]
}
proc cell_cost {names} {
    global cell_pins
    set nets [dict create]
    foreach name $names {
        dict for {pin net} [dict get $cell_pins $name] {
            if {$net in {0 1} || $pin in {CLK RESET_B}} continue
            dict set nets $net 1
        }
    }
    set cost 0.0
    foreach net [dict keys $nets] {
        set cost [expr {$cost + [net_span $net]}]
    }
    return $cost
}
proc allowed {name spare} {
    global spares cell_master cell_unit cell_pins mapping
    lassign [dict get $spares $spare] set_name set_unit master point clock
    if {$master ne [dict get $cell_master $name]} {
        return 0
    }
    if {[dict exists $cell_pins $name CLK] && $clock ne [dict get $cell_pins $name CLK]} {
        return 0
    }
    set unit [dict get $cell_unit $name]
    set here [lindex [dict get $spares [dict get $mapping $name]] 1]
    return [expr {$unit eq "" || $set_unit eq $unit || $here ne $unit}]
}
for {set pass 0} {$pass < 20} {incr pass} {
    set moves 0
    set owner [dict create]
    dict for {name spare} $mapping {
        dict set owner $spare $name
    }
    foreach name $order {
        if {$name in $chained} continue
        set master [dict get $cell_master $name]
        set before [cell_cost [list $name]]
        set current [dict get $mapping $name]
        set best_gain 0.0
        set best_move {}
        dict for {spare entry} $spares {
            if {$spare eq $current || [lindex $entry 2] ne $master || ![allowed $name $spare]} continue
            if {[dict exists $owner $spare]} {
                set other [dict get $owner $spare]
                if {$other in $chained || ![allowed $other $current]} continue
                set cells [list $name $other]
                set old [cell_cost $cells]
                dict set mapping $name $spare
                dict set mapping $other $current
                set gain [expr {$old - [cell_cost $cells]}]
                dict set mapping $other $spare
            } else {
                set other ""
                dict set mapping $name $spare
                set gain [expr {$before - [cell_cost [list $name]]}]
            }
            dict set mapping $name $current
            if {$gain > $best_gain + 1.0} {
                set best_gain $gain
                set best_move [list $spare $other]
            }
        }
        if {[llength $best_move]} {
            lassign $best_move spare other
            dict set mapping $name $spare
            dict unset owner $current
            dict set owner $spare $name
            if {$other ne ""} {
                dict set mapping $other $current
                dict set owner $current $other
            }
            incr moves
        }
    }
    if {$moves == 0} break
}

# list of the spares used
set list [open $out/spares.csv w]
puts $list "spare,master,patch cell,x um,y um,unit,set,distance um"
set reach [dict create]
set mapped [dict create]
dict for {name spare} $mapping {
    lassign [dict get $spares $spare] set_name set_unit master point
    lassign $point x y
    set unit [dict get $cell_unit $name]
    set distance ""
    if {$unit ne ""} {
        lassign [dict get $anchors $unit] ax ay
        set distance [format %.1f [microns [expr {abs($x - $ax) + abs($y - $ay)}]]]
        dict incr mapped $unit
        if {![dict exists $reach $unit] || $distance > [dict get $reach $unit]} {
            dict set reach $unit $distance
        }
    }
    puts $list [format "%s,%s,%s,%.2f,%.2f,%s,%s,%s" $spare [[[[block] findInst $spare] getMaster] getName] $name \
        [microns $x] [microns $y] [expr {$unit eq "" ? "none" : $unit}] $set_name $distance]
}
close $list

# what is left in each unit's sets, by cell type
set report [open $out/mapping.rpt w]
puts $report [format "%-10s %6s %14s" unit cells "farthest um"]
dict for {unit distance} $reach {
    puts $report [format "%-10s %6d %14.1f" $unit [dict get $mapped $unit] $distance]
}
puts $report ""
foreach entry $stretches {
    puts $report [format "stretch to %-34s %8.1f um" {*}$entry]
}
puts $report ""
set left [dict create]
set used_by_unit [dict create]
dict for {spare entry} $spares {
    lassign $entry set_name set_unit master
    set key "$set_unit [string map {sky130_fd_sc_hd__ {}} $master]"
    dict incr left $key
    if {$spare in [dict values $mapping]} {
        dict incr used_by_unit $key
    }
}
puts $report [format "%-10s %-14s %5s %5s" unit cell used free]
foreach key [lsort [dict keys $left]] {
    set used [expr {[dict exists $used_by_unit $key] ? [dict get $used_by_unit $key] : 0}]
    puts $report [format "%-10s %-14s %5d %5d" {*}$key $used [expr {[dict get $left $key] - $used}]]
}
close $report
puts "meco: mapped [dict size $mapping] cells, farthest from their unit (um): $reach"
if {$dry} {
    exit
}

# wires and vias on via4 and met5, all of them on the grid's special nets
proc held_shapes {} {
    set shapes {}
    foreach net [[block] getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[[$via getTopLayer] getName] eq "met5"} {
                        lappend shapes "[$net getName] [$via getName] [$box getViaXY]"
                    }
                } elseif {[[$box getTechLayer] getName] eq "met5"} {
                    lappend shapes "[$net getName] met5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
    }
    return [lsort $shapes]
}

# the routing of every net, to count the nets that the router changed
proc wire_data {} {
    set data [dict create]
    foreach net [[block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set values {}
        for {set i 0} {$i < [$wire count]} {incr i} {
            lappend values [$wire getData $i]
        }
        dict set data [$net getId] $values
    }
    return $data
}

# the layers that a routed net takes
set decoder [odb::dbWireDecoder]
proc wire_layers {net} {
    global decoder
    set layers [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            dict set layers [[$decoder getLayer] getName] 1
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            dict set layers [[[$decoder getVia] getTopLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

set held_before [held_shapes]
set data_before [wire_data]
set start [clock seconds]
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

# A pin moves only when it changes net, and both of its nets are routed again. The tie nets and
# the spares that the patch takes lose their dont_touch while they change, and the tie nets get
# it back.
set touched [dict create]
proc move_pin {pin net} {
    global touched
    set old [$pin getNet]
    if {$old ne "NULL" && [$old getName] eq [$net getName]} return
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $pin disconnect
    }
    $pin connect $net
    dict set touched [$net getName] $net
}
set tie_nets {}
dict for {set_name values} $set_nets {
    foreach net [dict values $values] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend tie_nets $net
        }
    }
}

# outputs: a flop keeps its scan net under the patch's name, a gate gets a new net
set driven [dict create]
dict for {name spare} $mapping {
    set inst [[block] findInst $spare]
    $inst setDoNotTouch 0
    dict for {pin net_name} [dict get $cell_pins $name] {
        set iterm [$inst findITerm $pin]
        if {![$iterm isOutputSignal]} continue
        set layout [layout_name $net_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] $layout]
            if {$net eq "NULL"} {
                error "meco: the net $layout of the patch is already in the database"
            }
            $iterm connect $net
        } elseif {[$net getName] ne $layout} {
            if {[[block] findNet $layout] ne "NULL"} {
                error "meco: the net $layout of the patch is already in the database"
            }
            $net rename $layout
        }
        dict set touched $layout $net
        dict set driven $net_name $net
    }
}

# inputs
dict for {name spare} $mapping {
    set inst [[block] findInst $spare]
    lassign [dict get $spares $spare] set_name set_unit master point clock
    lassign $point x y
    dict for {pin net_name} [dict get $cell_pins $name] {
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} continue
        if {$pin eq "CLK"} {
            if {$clock ne $net_name} {
                error "meco: $spare is clocked by $clock, not by $net_name"
            }
            continue
        }
        if {$net_name in {0 1}} {
            set net [dict get $set_nets $set_name $net_name]
        } elseif {[dict exists $driven $net_name]} {
            set net [dict get $driven $net_name]
        } elseif {[dict exists $choices $net_name]} {
            # A reset is taken where the nearest register takes it, so that its removal check
            # sees the arrival of the register's own, and not the early one at a buffer's input.
            set points [dict get $choices $net_name]
            if {$pin eq "RESET_B" && [llength [lsearch -all -index 3 -exact $points RESET_B]]} {
                set points [lmap point $points {expr {[lindex $point 3] eq "RESET_B" ? $point : [continue]}}]
            }
            set net [lindex [nearest_point $points $x $y] 2]
        } else {
            error "meco: nothing drives the net $net_name of $name"
        }
        move_pin $iterm $net
    }
}

# cuts
set taken_spares [dict values $mapping]
dict for {name old} $replaced {
    set new [dict get $driven $name]
    foreach pin [$old getITerms] {
        if {[$pin isInputSignal] && [[$pin getInst] getName] ni $taken_spares} {
            move_pin $pin $new
        }
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

proc unroute {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
unroute [dict values $touched]
puts "meco: [dict size $touched] nets changed their pins"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
route_changed $out/drc.rpt

# A net over the antenna rules gets the nearest free spare diode, since no cell can be added.
proc violated_pins {file} {
    set pins [dict create]
    set channel [open $file]
    set net ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *(VIOLATED)* $line] && $pin ne ""} {
            dict set pins $pin $net
        }
    }
    close $channel
    return $pins
}
set diodes [dict create]
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $out/antenna_$round.rpt]} break
    global_route -start_incremental
    set nets {}
    dict for {pin_name net_name} [violated_pins $out/antenna_$round.rpt] {
        set net [[block] findNet $net_name]
        set inst [[block] findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        lassign [centre $inst] x y
        set best ""
        set best_distance 1e18
        dict for {spare entry} $spares {
            lassign $entry set_name set_unit master point
            if {$master ne "sky130_fd_sc_hd__diode_2" || [dict exists $diodes $spare]} continue
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $spare
            }
        }
        if {$best eq ""} {
            error "meco: no free spare diode is left for $pin_name"
        }
        set diode [[block] findInst $best]
        $diode setDoNotTouch 0
        move_pin [$diode findITerm DIODE] $net
        dict set diodes $best [list $net_name $pin_name [microns $best_distance]]
        lappend nets $net
        puts "meco: $best on $net_name for $pin_name, [format %.1f [microns $best_distance]] um away"
    }
    unroute $nets
    global_route -end_incremental
    route_changed $out/drc_$round.rpt
}
set left [check_antennas -report_file $out/antenna.rpt]
set seconds [expr {[clock seconds] - $start}]
set list [open $out/spares.csv a]
dict for {spare entry} $diodes {
    lassign $entry net_name pin_name distance
    lassign [lindex [dict get $spares $spare] 3] x y
    puts $list [format "%s,%s,antenna %s,%.2f,%.2f,none,%s," $spare sky130_fd_sc_hd__diode_2 $net_name \
        [microns $x] [microns $y] [lindex [dict get $spares $spare] 0]]
}
close $list

# held layers
set held_after [held_shapes]
if {$held_after ne $held_before} {
    error "meco: the wires or vias on via4 and met5 changed"
}
set data_after [wire_data]
set rerouted {}
dict for {id values} $data_after {
    if {![dict exists $data_before $id] || [dict get $data_before $id] ne $values} {
        set net [odb::dbNet_getNet [block] $id]
        lappend rerouted [$net getName]
        if {"met5" in [wire_layers $net]} {
            error "meco: [$net getName] is routed on met5"
        }
    }
}

# lists and figures
set list [open $out/nets.csv w]
puts $list "net,change"
foreach name [lsort [dict keys $touched]] {
    puts $list "$name,pins"
}
foreach name [lsort $rerouted] {
    if {![dict exists $touched $name]} {
        puts $list "$name,routing"
    }
}
close $list
set report [open $out/meco.rpt w]
puts $report "spare cells used: [dict size $mapping]"
puts $report "spare diodes used: [dict size $diodes]"
puts $report "nets with changed pins: [dict size $touched]"
puts $report "nets routed again: [llength $rerouted]"
puts $report "nets over the antenna rules: $left"
puts $report "shapes on via4 and met5: [llength $held_after], unchanged"
puts $report "routing time: $seconds s at $::env(NUM_THREADS) threads"
close $report

write_db $out/dedisp.odb
write_def $out/dedisp.def
write_verilog $out/dedisp.v
write_verilog -include_pwr_gnd $out/dedisp_power.v
