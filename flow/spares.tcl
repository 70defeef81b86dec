source flow/setup.tcl
read_db [expr {[info exists env(SPARES_DB)] ? $env(SPARES_DB) : "build/dedisp/place/dedisp.odb"}]
set out [expr {[info exists env(SPARES_OUT)] ? $env(SPARES_OUT) : "build/dedisp/spares"}]
file mkdir $out

# contents of one spare set
set set_cells {
    nand2_2 3
    nor2_2 2
    a21oi_1 1
    o21ai_1 1
    xor2_1 1
    xnor2_1 1
    mux2_1 1
    inv_2 2
    buf_4 1
    dlygate4sd3_1 1
    diode_2 2
    sdfrtp_1 2
    sdfxtp_1 1
}

# sets within reach of each control unit, the rest spread by cell area
set unit_sets {
    writer u_writer 6
    regs u_regs 3
    cfg u_cfg 2
    sequencer u_seq 2
    output u_output 2
}
set spread_sets 17
set ring_radius 40.0
set reach 150.0

set dbu [[block] getDbUnitsPerMicron]
proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A unit is anchored at the median of its registers with an asynchronous reset, which hold its
# control state. Its data registers (the writer's beat register by the west edge, say) would pull
# a mean far from the logic that a change to the unit touches.
proc unit_anchor {prefix} {
    set xs {}
    set ys {}
    foreach inst [[block] getInsts] {
        if {![string match $prefix/* [$inst getName]]} continue
        if {[$inst findITerm RESET_B] eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        error "no registers with a reset in $prefix"
    }
    return [list [median $xs] [median $ys]]
}

# standard-cell area in tiles of 250 um, with its weighted centre
set core [[block] getCoreArea]
set tile [dbu 250.0]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lassign [$inst getLocation] x y
    set key [expr {(($y - [$core yMin]) / $tile) * $columns + ($x - [$core xMin]) / $tile}]
    if {![info exists tile_area($key)]} {
        set tile_area($key) 0.0
        set tile_x($key) 0.0
        set tile_y($key) 0.0
    }
    set tile_area($key) [expr {$tile_area($key) + $area}]
    set tile_x($key) [expr {$tile_x($key) + $area * $x}]
    set tile_y($key) [expr {$tile_y($key) + $area * $y}]
}

# largest remainder share of the spread sets
set total 0.0
foreach key [array names tile_area] {
    set total [expr {$total + $tile_area($key)}]
}
set shares {}
set given 0
foreach key [array names tile_area] {
    set area $tile_area($key)
    set exact [expr {$spread_sets * $area / $total}]
    set whole [expr {int($exact)}]
    incr given $whole
    lappend shares [list $key $whole [expr {$exact - $whole}]]
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set i 0} {$given < $spread_sets} {incr i} {
    lset shares $i 1 [expr {[lindex $shares $i 1] + 1}]
    incr given
}

# targets: name, anchor, centre of the set
set targets {}
foreach {name prefix count} $unit_sets {
    lassign [unit_anchor $prefix] ax ay
    for {set k 0} {$k < $count} {incr k} {
        set angle [expr {2.0 * acos(-1) * $k / $count}]
        set cx [expr {$ax + round($ring_radius * $dbu * cos($angle))}]
        set cy [expr {$ay + round($ring_radius * $dbu * sin($angle))}]
        lappend targets [list "${name}_$k" $name $ax $ay $cx $cy]
    }
}
set index 0
foreach share [lsort -integer -index 0 $shares] {
    lassign $share key count
    if {$count == 0} continue
    set ax [expr {round($tile_x($key) / $tile_area($key))}]
    set ay [expr {round($tile_y($key) / $tile_area($key))}]
    for {set k 0} {$k < $count} {incr k} {
        set angle [expr {2.0 * acos(-1) * $k / $count}]
        set radius [expr {$count > 1 ? $ring_radius * $dbu : 0}]
        set cx [expr {$ax + round($radius * cos($angle))}]
        set cy [expr {$ay + round($radius * sin($angle))}]
        lappend targets [list "area_$index" area $ax $ay $cx $cy]
        incr index
    }
}

# The nearest scan enable net of the buffer tree under scan_en, for the flops' SE pins.
proc enable_nets {} {
    set nets {}
    set pending [list [[[block] findBTerm scan_en] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [regexp {__(clk)?buf_} [[[$pin getInst] getMaster] getName]]} {
                lappend pending [[[$pin getInst] findITerm X] getNet]
            }
        }
    }
    return $nets
}
set enable_pins {}
foreach net [enable_nets] {
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SCE"} {
            lassign [[$pin getInst] getLocation] x y
            lappend enable_pins [list $x $y $net]
        }
    }
}
proc nearest_enable {x y} {
    global enable_pins
    set best ""
    set best_distance 1e18
    foreach entry $enable_pins {
        lassign $entry px py net
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

# Every cell of a set starts at the set's centre, and the legalizer spreads them over the free
# sites around it while every other cell stays locked, so that the design's placement is kept.
set placed {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
        $inst setPlacementStatus LOCKED
    }
}

set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set core_clock [[[block] findBTerm clk_core] getNet]
set cfg_clock [[[block] findBTerm clk_cfg] getNet]
set spares {}
foreach target $targets {
    lassign $target set_name unit ax ay cx cy
    set prefix "spare_$set_name"
    set tie [odb::dbInst_create [block] $tie_master "${prefix}_tie"]
    $tie setLocation $cx $cy
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create [block] "${prefix}_low"]
    set high [odb::dbNet_create [block] "${prefix}_high"]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    lappend spares [list $tie $set_name $unit $ax $ay]
    # The flops of the first cfg set are on clk_cfg, for a change on the port side.
    set clock [expr {$set_name eq "cfg_0" ? $cfg_clock : $core_clock}]
    set enable [nearest_enable $cx $cy]
    foreach {cell count} $set_cells {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create [block] $master "${prefix}_${cell}_$k"]
            $inst setLocation $cx $cy
            $inst setPlacementStatus PLACED
            lappend spares [list $inst $set_name $unit $ax $ay]
            foreach pin [$inst getITerms] {
                set mterm [$pin getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                switch [$mterm getName] {
                    CLK {$pin connect $clock}
                    SCE {$pin connect $enable}
                    RESET_B {$pin connect $high}
                    SCD {}
                    DIODE {}
                    default {$pin connect $low}
                }
            }
        }
    }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $out/check_placement.rpt
global_connect

# Gates and ties are dont_touch, so that no repair uses, sizes or removes them. The flops stay
# free, since the tree builder stops on a dont_touch sink (ODB-0370).
foreach entry $spares {
    set inst [lindex $entry 0]
    if {[[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
    if {[string match *conb* [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
                [$pin getNet] setDoNotTouch 1
            }
        }
    }
}

# each set's reach from its anchor, which the units' sets must keep within 150 um
set report [open $out/spares.rpt w]
puts $report [format "%-12s %-10s %5s %9s %9s %9s" set unit cells "anchor x" "anchor y" "reach um"]
set reach_of [dict create]
set cells_of [dict create]
set anchor_of [dict create]
foreach entry $spares {
    lassign $entry inst set_name unit ax ay
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set far [expr {max(abs([$box xMin] - $ax), abs([$box xMax] - $ax)) + max(abs([$box yMin] - $ay), abs([$box yMax] - $ay))}]
    if {![dict exists $reach_of $set_name] || $far > [dict get $reach_of $set_name]} {
        dict set reach_of $set_name $far
    }
    dict incr cells_of $set_name
    dict set anchor_of $set_name [list $unit $ax $ay]
}
set missed 0
dict for {set_name far} $reach_of {
    lassign [dict get $anchor_of $set_name] unit ax ay
    puts $report [format "%-12s %-10s %5d %9.1f %9.1f %9.1f" $set_name $unit [dict get $cells_of $set_name] \
        [microns $ax] [microns $ay] [microns $far]]
    if {$unit ne "area" && [microns $far] > $reach} {
        incr missed
    }
}
set count [llength $spares]
set instances 0
foreach inst [[block] getInsts] {
    if {![string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
        incr instances
    }
}
puts $report [format "%d spare cells in %d sets, %.2f%% of %d instances" $count [llength $targets] \
    [expr {100.0 * $count / $instances}] $instances]
close $report
if {$missed} {
    error "$missed sets of the control units lie over ${reach} um from their unit"
}

write_db $out/dedisp.odb
