# Holds a database to the plan's floorplan and scan targets. CHECK_DB names the database and
# CHECK_STAGE is floorplan (outline and sizing), placed or routed (everything else). CHECK_REVISION
# is base (the default) or eco, whose dm output pins lie on the north edge.

set failures 0
set passes 0

proc result {ok name detail} {
    global failures passes
    if {$ok} {
        incr passes
        puts "pass  $name: $detail"
    } else {
        incr failures
        puts "FAIL  $name: $detail"
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_area {box} {
    if {[catch {set dx [$box dx]; set dy [$box dy]}]} {
        set dx [$box getDX]
        set dy [$box getDY]
    }
    return [expr {[microns $dx] * [microns $dy]}]
}

proc is_macro {inst} {
    return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

proc is_tap {inst} {
    return [string match "*tapvpwrvgnd*" [[$inst getMaster] getName]]
}

proc is_fill {inst} {
    return [regexp {__(fill|decap)_} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    set name [[$inst getMaster] getName]
    return [regexp {__(s?)df|__(s?)edf|__dlx} $name]
}

# the plan's targets
set target_utilization 48.0
set utilization_tolerance 0.5
set target_aspect 1.6
set aspect_tolerance 0.01
set placed_utilization_max 62.0
set signal_layers {met1 met2 met3 met4}
set supply_only_layers {met5}
set history_master sky130_sram_1kbyte_1rw1r_32x256_8
set partial_master sky130_sram_2kbyte_1rw1r_32x512_8
set row_b_orientations {R0 MY R0 MY}

set stage $::env(CHECK_STAGE)
set revision base
if {[info exists ::env(CHECK_REVISION)] && $::env(CHECK_REVISION) ne ""} {
    set revision $::env(CHECK_REVISION)
}
if {$revision ni {base eco}} {
    error "check_floorplan: CHECK_REVISION is $revision, not base or eco"
}
set output_edge [expr {$revision eq "eco" ? "north" : "east"}]
read_db $::env(CHECK_DB)

# outline and utilization as sized
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [microns [$die dx]]
set die_h [microns [$die dy]]
set aspect [expr {$die_w / $die_h}]
result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance && $die_w > $die_h}] outline \
    [format "die %.2f x %.2f um, ratio %.3f, long edges north and south" $die_w $die_h $aspect]

# utilization = (standard-cell area + macro area) / core area, taps and fill left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set area [box_area [$inst getBBox]]
    if {[is_macro $inst]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![is_tap $inst]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [box_area $core]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan"} {
    result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
        [format "(%.0f + %.0f) / %.0f um2 = %.2f%% at the floorplan, target %.1f%%" \
            $cell_area $macro_area $core_area $utilization $target_utilization]
    puts "$passes passed, $failures failed"
    exit [expr {$failures > 0}]
}

# utilization = (cell area with taps, tree and repair buffers + macro area) / core area, fill left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set area [box_area [$inst getBBox]]
    if {[is_macro $inst]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![is_fill $inst]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / [box_area $core]}]
result [expr {$utilization <= $placed_utilization_max}] ${stage}_utilization \
    [format "(%.0f + %.0f) / %.0f um2 = %.2f%%, at most %.1f%%" $cell_area $macro_area [box_area $core] \
        $utilization $placed_utilization_max]

# macros: count, rows and orientations
set history {}
set slope {}
set partial {}
foreach inst [$block getInsts] {
    if {![is_macro $inst]} continue
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $partial_master} {
        lappend partial $inst
    } elseif {$master eq $history_master && [string match "u_delay*" $name]} {
        lappend slope $inst
    } elseif {$master eq $history_master} {
        lappend history $inst
    }
}
result [expr {[llength $history] == 4 && [llength $slope] == 1 && [llength $partial] == 4}] macro_count \
    "[llength $history] history, [llength $slope] slope and [llength $partial] partial-series macros"

proc by_x {insts} {
    set pairs [lmap inst $insts {list [[$inst getBBox] xMin] $inst}]
    return [lmap pair [lsort -integer -index 0 $pairs] {lindex $pair 1}]
}

proc bank_of {inst} {
    regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank
    return $bank
}

set row_a [by_x [concat $history $slope]]
set row_a_names [lmap inst $row_a {expr {[string match "u_delay*" [$inst getName]] ? "slope" : "H[bank_of $inst]"}}]
set row_a_orients [lsort -unique [lmap inst $row_a {$inst getOrient}]]
set row_a_y [lsort -unique [lmap inst $row_a {[$inst getBBox] yMin}]]
result [expr {$row_a_names eq {H0 H1 slope H2 H3} && $row_a_orients eq {R0} && [llength $row_a_y] == 1}] row_a \
    "west to east $row_a_names, orientations $row_a_orients, [llength $row_a_y] row"

set row_b [by_x $partial]
set row_b_names [lmap inst $row_b {expr {"P[bank_of $inst]"}}]
set row_b_orients [lmap inst $row_b {$inst getOrient}]
set row_b_y [lsort -unique [lmap inst $row_b {[$inst getBBox] yMin}]]
set above [expr {[lindex $row_b_y 0] > [lindex $row_a_y 0]}]
result [expr {$row_b_names eq {P0 P1 P2 P3} && $row_b_orients eq $row_b_orientations && [llength $row_b_y] == 1 && $above}] \
    row_b "west to east $row_b_names, orientations $row_b_orients, [llength $row_b_y] row, north of row A $above"

foreach inst [concat $row_a $row_b] {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && \
        [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    if {!$inside} {
        result 0 macro_inside "[$inst getName] leaves the core"
    }
}

# macro pins against the LEF: port 0 data faces south, port 1 data north, and each row-B gap
# holds the side pins of one port from both of its neighbours
proc pin_box {inst pattern} {
    set x0 {}
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        if {$x0 eq ""} {
            set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        } else {
            set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    return [list $x0 $y0 $x1 $y1]
}

set edge_tolerance 2000
foreach inst [concat $row_a $row_b] {
    set box [$inst getBBox]
    lassign [pin_box $inst "din0*"] x0 y0 x1 y1
    set south [expr {$y0 - [$box yMin] <= $edge_tolerance}]
    lassign [pin_box $inst "dout1*"] x0 y0 x1 y1
    set north [expr {[$box yMax] - $y1 <= $edge_tolerance}]
    if {!($south && $north)} {
        result 0 macro_ports "[$inst getName]: port 0 data south $south, port 1 data north $north"
    }
}
result 1 macro_ports "port 0 data on the south edge and port 1 data on the north edge of every macro checked"

set gap_ports {}
for {set i 0} {$i < 3} {incr i} {
    set west [lindex $row_b $i]
    set east [lindex $row_b [expr {$i + 1}]]
    set gap_x0 [[$west getBBox] xMax]
    set gap_x1 [[$east getBBox] xMin]
    set ports {}
    foreach inst [list $west $east] {
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![regexp {^(addr|csb|web|clk)([01])} $name -> kind port]} continue
            set pbox [$iterm getBBox]
            set on_gap [expr {abs([$pbox xMax] - $gap_x0) <= $edge_tolerance || abs([$pbox xMin] - $gap_x1) <= $edge_tolerance}]
            if {$on_gap} {
                lappend ports "[bank_of $inst]:$port"
            }
        }
    }
    set ports [lsort -unique $ports]
    lappend gap_ports $ports
    set port_set [lsort -unique [lmap p $ports {lindex [split $p :] 1}]]
    set bank_set [lsort -unique [lmap p $ports {lindex [split $p :] 0}]]
    result [expr {[llength $port_set] == 1 && [llength $bank_set] == 2}] gap_$i \
        "side pins in the gap from banks $bank_set, ports $port_set"
}

# keep-outs: no standard cell over a macro or inside its halo
set halo 2000
set intruders 0
set macro_boxes [lmap inst [concat $row_a $row_b] {$inst getBBox}]
foreach inst [$block getInsts] {
    if {[is_macro $inst]} continue
    set box [$inst getBBox]
    foreach mbox $macro_boxes {
        if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo && \
            [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                puts "      [$inst getName] lies within [microns $halo] um of a macro"
            }
        }
    }
}
result [expr {$intruders == 0}] keep_outs "$intruders standard cells within [microns $halo] um of a macro"

set blockages [llength [$block getBlockages]]
result [expr {$blockages >= 3}] gap_blockages "$blockages placement blockages, one in each row-B gap at least"

# pins on their edges
proc edge_of {bterm die} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set distances [list [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
    return [list [lindex [lsort -integer -index 1 $distances] 0 0] $x $y]
}

set wrong {}
set east_low {}
set order_east {}
set away {}
set north_order {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        lappend wrong "$name unplaced"
        continue
    }
    lassign [edge_of $bterm $die] edge x y
    if {[string match "s_axis_*" $name]} {
        set want west
    } elseif {[string match "m_axis_*" $name]} {
        set want $output_edge
        if {$y < ([$die yMin] + [$die yMax]) / 2} {
            lappend east_low $name
        }
        if {[regexp {^m_axis_tdata\[(\d+)\]$} $name -> bit]} {
            lappend order_east [list $bit $y]
        }
        if {$edge ne "north" || $x < ([$die xMin] + [$die xMax]) / 2} {
            lappend away $name
        }
        lappend north_order [list $name [expr {[$die xMax] - $x}]]
    } else {
        set want south
    }
    if {$edge ne $want} {
        lappend wrong "$name on the $edge edge, not $want"
    }
}
result [expr {[llength $wrong] == 0}] pin_sides \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "spectrum west, dm output $output_edge, the rest south"}]
if {$revision eq "base"} {
    result [expr {[llength $east_low] == 0}] output_corner \
        [expr {[llength $east_low] ? "[llength $east_low] output pins in the south half" : "every output pin in the north half of the east edge"}]
    set ordered 1
    set previous ""
    foreach pair [lsort -integer -index 0 $order_east] {
        set y [lindex $pair 1]
        if {$previous ne "" && $y >= $previous} {
            set ordered 0
        }
        set previous $y
    }
    result $ordered output_order "m_axis_tdata bits run from the north-east corner downwards in bit order"
} else {
    result [expr {[llength $away] == 0}] output_corner \
        [expr {[llength $away] ? "[llength $away] output pins off the east half of the north edge, first [lindex $away 0]" : "every output pin in the east half of the north edge"}]

    # The revision keeps the base's sequence by distance from the north-east corner, now westward.
    set sequence {m_axis_tvalid m_axis_tlast m_axis_tready}
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend sequence "m_axis_tdata\[$bit\]"
    }
    set found [lmap pair [lsort -integer -index 1 $north_order] {lindex $pair 0}]
    result [expr {$found eq $sequence}] output_order \
        "m_axis_tvalid, m_axis_tlast, m_axis_tready and m_axis_tdata\[0\] to \[127\] run west from the north-east corner\
            [expr {$found eq $sequence ? "in that order" : "out of order, nearest the corner [lrange $found 0 3]"}]"
}

# routing layers: signal wires on met1 to met4, met5 for the grid alone
set bad_wires 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    # A path that starts on a pin's li1 and leaves it by a via draws no li1 wire. A layer counts
    # when a point follows another point or a via on it, or a patch is drawn on it.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        set name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
        set point [expr {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT}]
        set drawn [expr {($point && $previous eq $name) || $op == $odb::dbWireDecoder_RECT}]
        if {$drawn && $name ni $signal_layers} {
            incr bad_wires
            break
        }
        set via [expr {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA}]
        set previous [expr {$point || $via ? $name : ""}]
    }
}
result [expr {$bad_wires == 0}] signal_layers "$bad_wires signal nets with wires outside [join $signal_layers {, }]"

set supply_layers {}
set signal_special 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer eq "NULL"} continue
            if {[$layer getName] in $supply_only_layers && [$net getSigType] ni {POWER GROUND}} {
                incr signal_special
            }
            if {[$net getSigType] in {POWER GROUND}} {
                lappend supply_layers [$layer getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$signal_special == 0 && "met5" in $supply_layers && "met4" in $supply_layers}] grid_layers \
    "grid on [join $supply_layers {, }], $signal_special signal shapes on met5"

# Spare sets: about 1% of the instances, and each control unit's minimum within reach of its
# anchor, the median of its registers with a reset. CHECK_SPARES=1 asks for them on a placed
# database; a routed one must have them.
set unit_minimum {writer u_writer 6 regs u_regs 3 cfg u_cfg 2 sequencer u_seq 2 output u_output 2}
set spare_reach 150.0
set spare_share_range {0.8 1.2}
if {$stage eq "routed" || ([info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) eq "1")} {
    set spare_cells 0
    set instances 0
    set unclocked {}
    foreach inst [$block getInsts] {
        if {[is_tap $inst] || [is_fill $inst] || [is_macro $inst]} continue
        incr instances
        if {![string match spare_* [$inst getName]]} continue
        incr spare_cells
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] eq "NULL"} {
            lappend unclocked [$inst getName]
        }
    }
    set share [expr {$instances ? 100.0 * $spare_cells / $instances : 0.0}]
    lassign $spare_share_range low high
    result [expr {$share >= $low && $share <= $high}] spare_share \
        [format "%d spare cells, %.2f%% of %d instances, within %.1f%% to %.1f%%" $spare_cells $share $instances $low $high]
    result [expr {[llength $unclocked] == 0}] spare_clocks \
        "[llength $unclocked] spare flops without a clock[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"
    foreach {name prefix minimum} $unit_minimum {
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            if {![string match $prefix/* [$inst getName]] || [$inst findITerm RESET_B] eq "NULL"} continue
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set anchor_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
        set anchor_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
        set far [dict create]
        foreach inst [$block getInsts] {
            if {![regexp "^spare_${name}_(\\d+)_" [$inst getName]] } continue
            regexp "^spare_${name}_(\\d+)_" [$inst getName] -> index
            set box [$inst getBBox]
            set reach [expr {max(abs([$box xMin] - $anchor_x), abs([$box xMax] - $anchor_x)) \
                + max(abs([$box yMin] - $anchor_y), abs([$box yMax] - $anchor_y))}]
            if {![dict exists $far $index] || $reach > [dict get $far $index]} {
                dict set far $index $reach
            }
        }
        set within 0
        set worst 0
        dict for {index reach} $far {
            if {[microns $reach] <= $spare_reach} {
                incr within
            }
            set worst [expr {max($worst, $reach)}]
        }
        result [expr {$within >= $minimum}] spares_$name \
            [format "%d of %d sets within %.0f um of %s, %d wanted, farthest cell %.1f um" $within [dict size $far] \
                $spare_reach $prefix $minimum [microns $worst]]
    }
}

# scan: every register is a scan register
set plain {}
set registers 0
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    incr registers
    set master [[$inst getMaster] getName]
    if {![regexp {__sdf|__sedf} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
result [expr {[llength $plain] == 0 && $registers > 0}] scan_registers \
    "[expr {$registers - [llength $plain]}] of $registers registers are scan flops[expr {[llength $plain] ? ", first plain: [lindex $plain 0]" : ""}]"

puts "$passes passed, $failures failed"
if {$failures > 0} {
    exit 1
}
