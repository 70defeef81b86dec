# deliberate test fault: moves one of the input writer's spare sets 400 um west, so that the
# floorplan check must fail on spares_writer
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set shift [expr {400 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {[string match spare_writer_0_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x - $shift}] $y
    }
}
write_db $::env(FAULT_DB)
