source flow/setup.tcl
read_db build/dedisp/scan/dedisp.odb
set out build/dedisp/floorplan
set report [open $out/floorplan.rpt w]

# outline from the measured areas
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

# The die is held at 1.6:1 and the core at 48% of cells and macros, so the margins enter both.
# The margins lie on the site grid and leave room for wires to the macro pins at the core's edges.
set utilization 0.48
set aspect 1.6
set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2.0 * ($aspect * $margin_y - $margin_x)}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {$core_area / $core_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform/make_tracks.tcl

puts $report [format "cell area      %10.0f um2" $cell_area]
puts $report [format "macro area     %10.0f um2" $macro_area]
puts $report [format "core           %8.2f x %8.2f um at %.1f%%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "die            %8.2f x %8.2f um, aspect %.3f" $die_width $die_height \
    [expr {$die_width / $die_height}]]

# macros by master and instance name
proc find_macros {master pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [$inst getName] -> index]} {
            lappend found [list [expr {$index eq "" ? 0 : $index}] $inst]
        }
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

set history_master sky130_sram_1kbyte_1rw1r_32x256_8
set partial_master sky130_sram_2kbyte_1rw1r_32x512_8
set history [find_macros $history_master {^u_history/g_bank\\?\[(\d)\\?\]\.u_ram/u_macro$}]
set slope [find_macros $history_master {^u_delay/u_slope_ram/u_macro$}]
set partial [find_macros $partial_master {^u_partial/g_bank\\?\[(\d)\\?\]\.u_ram/u_macro$}]
if {[llength $history] != 4 || [llength $slope] != 1 || [llength $partial] != 4} {
    error "expected 4 history, 1 slope and 4 partial-series macros, found\
        [llength $history], [llength $slope] and [llength $partial]"
}
set history_width [microns [[[lindex $history 0] getMaster] getWidth]]
set history_height [microns [[[lindex $history 0] getMaster] getHeight]]
set partial_width [microns [[[lindex $partial 0] getMaster] getWidth]]
set partial_height [microns [[[lindex $partial 0] getMaster] getHeight]]

# bands, south to north
set south_strip 130.0
set channels [expr {$core_height - $south_strip - $history_height - $partial_height}]
set middle_channel [expr {$channels * 340.0 / 870.0}]
set row_a_y [expr {$y0 + round($south_strip / $row_height) * $row_height}]
set row_b_y [expr {$y0 + round(($south_strip + $history_height + $middle_channel) / $row_height) * $row_height}]
set north_strip [expr {$y1 - $row_b_y - $partial_height}]

# Row B is flush with both core edges, since its spare width only allows three gaps of useful size.
set row_b_spare [expr {$core_width - 4 * $partial_width}]
set row_b_gap [expr {floor($row_b_spare / 3.0 / $site_width) * $site_width}]
set min_gap 40.0
puts $report [format "row B          4 x %.2f um of macro in %.2f um, gaps %.2f um" \
    $partial_width $core_width $row_b_gap]
if {$row_b_gap < $min_gap} {
    close $report
    error "row B does not fit: gaps of $row_b_gap um, at least $min_gap um needed"
}

# place_macro puts the pins on tracks, which can move a macro by up to a track pitch. A macro moved
# out of the core is placed again one pitch further in, over its own first place.
proc place_inside {inst x y orient} {
    set core [[block] getCoreArea]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    set over [microns [expr {max(0, [$box xMax] - [$core xMax])}]]
    if {$over > 0} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list [expr {$x - $over - 0.92}] $y] -orientation $orient \
            -allow_overlap
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
}

# row A is spaced evenly across the core, with equal margins at both edges
set row_a_space [expr {floor(($core_width - 5 * $history_width) / 6.0 / $site_width) * $site_width}]
set row_a [list [lindex $history 0] [lindex $history 1] [lindex $slope 0] [lindex $history 2] [lindex $history 3]]
set x [expr {$x0 + $row_a_space}]
foreach inst $row_a {
    place_inside $inst $x $row_a_y R0
    set x [expr {$x + $history_width + $row_a_space}]
}

# Row B pairs face each other across a gap with the same port's side pins (P0 and P1 port 1,
# P1 and P2 port 0, P2 and P3 port 1), so every gap serves one port of two banks.
set x $x0
foreach inst $partial orient {R0 MY R0 MY} {
    place_inside $inst $x $row_b_y $orient
    set x [expr {$x + $partial_width + $row_b_gap}]
}

puts $report [format "south strip    %8.2f um" [expr {$row_a_y - $y0}]]
puts $report [format "row A          %8.2f um at y %.2f, margins and gaps %.2f um" $history_height $row_a_y $row_a_space]
puts $report [format "middle channel %8.2f um" [expr {$row_b_y - $row_a_y - $history_height}]]
puts $report [format "row B          %8.2f um at y %.2f" $partial_height $row_b_y]
puts $report [format "north strip    %8.2f um" $north_strip]
foreach inst [concat $row_a $partial] {
    set box [$inst getBBox]
    puts $report [format "%-40s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Keep the placer out of the row-B gaps, which carry the side pins and the traffic between the
# middle channel and the north strip. The blockage is soft so that repair buffers may still go there.
foreach west [lrange $partial 0 end-1] east [lrange $partial 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    create_blockage -soft -region [list [microns [$west_box xMax]] [microns [$west_box yMin]] \
        [microns [$east_box xMin]] [microns [$west_box yMax]]]
}

# pins
proc place_edge_pins {names edge start pitch} {
    global die_width
    set position $start
    foreach name $names {
        switch $edge {
            west  { set layer met3; set location [list 0 $position]; set size {1.0 0.3} }
            east  { set layer met3; set location [list $die_width $position]; set size {1.0 0.3} }
            south { set layer met2; set location [list $position 0]; set size {0.28 1.0} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$edge eq "east" ? $position - $pitch : $position + $pitch}]
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# spectrum input on the west edge beside the input writer
set spectrum [concat [bus s_axis_tdata 64] s_axis_tvalid s_axis_tlast s_axis_tready]
set pitch 1.36
set start [expr {$y0 + ($south_strip - $pitch * [llength $spectrum]) / 2.0}]
place_edge_pins $spectrum west $start $pitch

# dm output on the east edge, from the north-east corner down
set output [concat m_axis_tvalid m_axis_tlast m_axis_tready [bus m_axis_tdata 128]]
place_edge_pins $output east [expr {$y1 - 10.0}] $pitch

# test, clocks and resets, and the register port on the south edge
set pitch 1.84
set centre [expr {$die_width / 2.0}]
place_edge_pins [concat test_mode scan_en [bus scan_in 9] [bus scan_out 9]] south [expr {$centre - 200.0}] $pitch
place_edge_pins {rst_core_n clk_core} south [expr {$centre - 40.0}] $pitch
place_edge_pins {clk_cfg rst_cfg_n} south [expr {$centre + 20.0}] $pitch
place_edge_pins [concat cfg_req cfg_we [bus cfg_addr 8] [bus cfg_wdata 32] cfg_ack [bus cfg_rdata 32]] \
    south [expr {$centre + 60.0}] $pitch

# Rows beside a macro keep a halo, and rows too narrow for a tap are removed with it.
set halo_x 6.0
set halo_y 4.0
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

puts $report [format "rows           %d" [llength [[block] getRows]]]
close $report
report_design_area
write_db $out/dedisp.odb
