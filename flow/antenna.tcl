# Antenna repair in a session of its own, on the database that a closure round wrote, for the nets
# that the round's own repair left over the rules. flow/antenna.sh runs it at most twice after a
# round. A net that the round's repair_antennas could not mend is mended here by a diode beside each
# pin that the check names, placed, legalized with every other cell held, and the net routed again:
# a second repair_antennas in one session crashed in its diode placement (signal 11 in
# RepairAntennas::setDiodeLoc), and one in a session of its own inserted a diode that its own check
# passed while the antenna check still failed the net at another pin.
#
# inputs (environment): ANTENNA_DIR the round's folder, ANTENNA_SESSION the session's number
source flow/setup.tcl
source flow/reroute.tcl
set out $::env(ANTENNA_DIR)
set session $::env(ANTENNA_SESSION)
read_db $out/dedisp.odb
read_timing
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# pins that the check reports as violated, with their nets, named as the database names them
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

remove_fillers
set before [check_antennas -report_file $out/antenna_session_$session.rpt]
set pins [violated_pins $out/antenna_session_$session.rpt]
if {$before > 0 && [dict size $pins] == 0} {
    error "antenna: the check reports $before nets, but no violated pin could be read"
}
global_route -start_incremental
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set added {}
set nets [dict create]
dict for {pin_name net_name} $pins {
    set inst [[block] findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    set net [[block] findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "antenna: $pin_name or $net_name is not in the database"
    }
    # The name carries the round's folder: each round's sessions count from 0, and a second round's
    # first diode took the first round's name, for which dbInst_create returns NULL (record 016).
    set diode_name "ANTENNA_[file tail $out]_session_${session}_[llength $added]"
    set diode [odb::dbInst_create [block] $diode_master $diode_name]
    if {$diode eq "NULL"} {
        error "antenna: no diode $diode_name could be made; the name may be taken"
    }
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend added $diode
    dict set nets $net_name $net
    puts "antenna: a diode beside $pin_name on $net_name"
}
# every other cell is held while the diodes are legalized
set held {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
dict for {net_name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach diode $added {
    unroute_instance $diode
}
global_route -end_incremental
route_changed $out/drc_session_$session.rpt

set file [open $out/antenna_left.txt w]
puts $file [check_antennas -report_file $out/antenna.rpt]
close $file
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose -report_file_name $out/check_placement.rpt
write_db $out/dedisp.odb
write_def $out/dedisp.def
write_verilog $out/dedisp.v
write_verilog -include_pwr_gnd $out/dedisp_power.v
