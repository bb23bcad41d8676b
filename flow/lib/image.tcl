# =============================================================================
# image.tcl -- layout, placement and congestion pictures from a DEF
# =============================================================================
# IMAGE_DEF names the layout, IMAGE_PNG the picture and IMAGE_MODE one of
# layout, placement, power, congestion or clock.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set options {}
switch $::env(IMAGE_MODE) {
    layout {
        lappend options {Nets/Power false} {Nets/Ground false}
    }
    placement {
        lappend options {Nets/* false} {Shape\ Types/Routing/* false}
    }
    power {
        lappend options {Nets/Signal false} {Nets/Clock false} {Instances/StdCells/* false}
    }
    clock {
        # The clock nets' wires over the cells, signal and supply wires off
        lappend options {Nets/Signal false} {Nets/Power false} {Nets/Ground false} {Nets/Reset false} \
            {Nets/Clock true}
    }
    congestion {
        # Wire demand estimated from the placement (RUDY). The macros show
        # full, since they block M1 to M4.
        lappend options {Nets/* false} {Shape\ Types/Routing/* false} \
            {Heat\ Maps/Estimated\ Congestion\ (RUDY) true}
    }
    default {
        error "unknown picture $::env(IMAGE_MODE)"
    }
}

set display {}
foreach option $options {
    lappend display -display_option $option
}
save_image -width 640 {*}$display $::env(IMAGE_PNG)
