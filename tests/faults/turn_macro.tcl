# deliberate test fault: turns partial-series bank P1 to R0 and moves one output pin to the south
# half of the east edge, so that the floorplan check must fail on row_b and output_corner
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {u_partial/g_bank\\?\[1\\?\]} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}
set die [$block getDieArea]
set pin [lindex [[$block findBTerm m_axis_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
$pin setPlacementStatus PLACED
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [expr {[$die yMin] + 1000}] [$die xMax] [expr {[$die yMin] + 1000 + $height}]
write_db $::env(FAULT_DB)
