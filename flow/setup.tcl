set platform $env(FLOW_HOME)/platforms/sky130hd
set cells_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views build/dedisp/views
set_thread_count $env(NUM_THREADS)

proc read_views {} {
    global platform views
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach lef [lsort [glob $views/*.lef]] {
        read_lef $lef
    }
}

# the slow corner, with the srams at their only view, the typical one
proc read_timing {} {
    global cells_lib views
    read_liberty $cells_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    foreach lib [lsort [glob $views/*.lib]] {
        read_liberty $lib
    }
}

# the functional constraints with the test pins left open, wire estimates and the platform's
# barred cells
proc read_constraints {} {
    global platform
    source $platform/setRC.tcl
    set ::test_pins_free 1
    read_sdc constraints/dedisp.sdc
    set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the ten worst paths of each clock, with their depth in cells
proc report_worst_paths {file} {
    set table [open $file w]
    puts $table [format "%-8s %8s %6s  %s" clock slack cells "startpoint -> endpoint"]
    foreach clock {clk_core clk_cfg} {
        foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack -path_group $clock] {
            set start [get_property $path startpoint]
            set cells 0
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output" && $pin ne $start} {
                    incr cells
                }
            }
            puts $table [format "%-8s %8.3f %6d  %s -> %s" $clock [get_property $path slack] $cells \
                [get_full_name $start] [get_full_name [get_property $path endpoint]]]
        }
    }
    close $table
}
