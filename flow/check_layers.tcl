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

proc layer_number {name} {
    if {![regexp {^met([0-9])$} $name -> number]} {
        return -1
    }
    return $number
}

# the plan's signal layers
set lowest 1
set highest 4

# CHECK_SCRIPTS points the check at a copy of the scripts
set folders {flow eco}
if {[info exists ::env(CHECK_SCRIPTS)]} {
    set folders $::env(CHECK_SCRIPTS)
}
set own [file tail [info script]]

set settings 0
foreach folder $folders {
    if {![file isdirectory $folder]} {
        result 0 routing_layers "no folder $folder"
    }
    foreach path [lsort [glob -nocomplain $folder/*.tcl]] {
        if {[file tail $path] eq $own} continue
        set handle [open $path]
        set lines [split [read $handle] "\n"]
        close $handle
        set line ""
        set number 0
        foreach text $lines {
            incr number
            if {$line eq ""} {
                set place "$path:$number"
            }
            if {[string index $text end] eq "\\"} {
                append line [string range $text 0 end-1] " "
                continue
            }
            append line $text
            set command $line
            set line ""
            if {[string match "#*" [string trim $command]]} continue

            # layer ranges
            if {[regexp {\mset_routing_layers\M(.*)$} $command -> arguments]} {
                incr settings
                set arguments [string trim [regsub {;.*$} $arguments {}]]
                set ranges [dict create]
                set parsed [expr {![catch {llength $arguments} count] && $count % 2 == 0}]
                foreach {option value} [expr {$parsed ? $arguments : {}}] {
                    if {$option ni {-signal -clock} || ![regexp {^(met[0-9])-(met[0-9])$} $value -> low high]} {
                        set parsed 0
                        break
                    }
                    dict set ranges [string range $option 1 end] [list [layer_number $low] [layer_number $high]]
                }
                if {!$parsed || ![dict exists $ranges signal]} {
                    result 0 routing_layers "$place cannot be read: set_routing_layers $arguments"
                    continue
                }
                if {![dict exists $ranges clock]} {
                    dict set ranges clock [dict get $ranges signal]
                }
                set within 1
                set detail {}
                dict for {kind range} $ranges {
                    lassign $range low high
                    if {$low < $lowest || $high > $highest || $low > $high} {
                        set within 0
                    }
                    lappend detail "$kind met$low-met$high"
                }
                result $within routing_layers "$place [join $detail {, }]"
            }

            # single layer bounds
            foreach {match option value} [regexp -all -inline {(-(?:top|bottom|min|max)_routing_layer)\M\s*(\S*)} $command] {
                incr settings
                set layer [layer_number $value]
                if {$layer < 0} {
                    result 0 routing_layers "$place cannot be read: $option $value"
                } else {
                    result [expr {$layer >= $lowest && $layer <= $highest}] routing_layers "$place $option met$layer"
                }
            }
        }
    }
}
result [expr {$settings > 0}] routing_settings \
    "$settings layer settings in [join $folders {, }]"

puts "$passes passed, $failures failed"
if {$failures > 0} {
    exit 1
}
