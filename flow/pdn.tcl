source flow/setup.tcl
read_db build/dedisp/floorplan/dedisp.odb
set out build/dedisp/pdn

# supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# The met4 pitch divides the row-B period of macro and gap, and the offset puts one VPWR and
# one VGND strap in every row-B gap, since the rows there have no other way to the grid.
set core [[block] getCoreArea]
set partial {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lappend partial [list [[$inst getBBox] xMin] [$inst getBBox]]
    }
}
set partial [lmap pair [lsort -integer -index 0 $partial] {lindex $pair 1}]
set first [lindex $partial 0]
set second [lindex $partial 1]
set period [microns [expr {[$second xMin] - [$first xMin]}]]
set met4_pitch [expr {round(100.0 * $period / round($period / 50.0)) / 100.0}]
set met4_width 1.6
set gap_centre [microns [expr {([$first xMax] + [$second xMin]) / 2 - [$core xMin]}]]
set met4_offset [expr {round(100.0 * fmod($gap_centre - $met4_pitch / 4.0 - $met4_width / 2.0, $met4_pitch)) / 100.0}]

# met5 belongs to the grid alone, so its straps are wide and close
set met5_width 3.2
set met5_pitch 40.0

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 4.0}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The sram rings are met4 at the macro edges, so the met5 straps that cross them feed them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

set report [open $out/pdn.rpt w]
puts $report [format "met4 straps %.2f um wide, pitch %.3f um, offset %.3f um" $met4_width $met4_pitch $met4_offset]
puts $report [format "met5 straps %.2f um wide, pitch %.3f um" $met5_width $met5_pitch]
close $report

foreach net {VPWR VGND} {
    check_power_grid -net $net -error_file $out/$net.errors
}
write_db $out/dedisp.odb
