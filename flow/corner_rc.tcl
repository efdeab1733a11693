# PSFP wire values by corner

# Set the platform's wire values again for one corner, scaled
# Sign-off extracts the slow corner with larger and the fast corner with smaller resistance and capacitance than
# the platform's nominal values, so the estimates of each corner follow suit.
proc set_corner_rc {file corner scale} {
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    foreach line $lines {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
        set scaled {}
        set scale_next 0
        foreach token $arguments {
            if {$scale_next} {
                lappend scaled [expr {$token * $scale}]
                set scale_next 0
            } else {
                lappend scaled $token
                set scale_next [expr {$token in {-resistance -capacitance}}]
            }
        }
        $command {*}$scaled -corner $corner
    }
}

source $rc_setup
set_corner_rc $rc_setup slow $slow_rc_scale
set_corner_rc $rc_setup fast $fast_rc_scale
set_routing_layers -signal $min_routing_layer-$max_routing_layer
