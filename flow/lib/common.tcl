# =============================================================================
# common.tcl -- technology, corners and stage databases
# =============================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set block_dir $::env(BLOCK_DIR)
set platform  $::env(PLATFORM_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source $block_dir/setup.tcl
set_thread_count $::env(NUM_THREADS)

# Options of the layout tool beyond OpenROAD's, where it gives some
set cts_tool_options {}
set hold_repair_options {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# -----------------------------------------------------------------------------
# Technology and corners
# -----------------------------------------------------------------------------
proc read_technology {} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
}

# Corners are read in the order given; the first is the one that
# reports and single-corner commands use.
proc read_corners {corners} {
    set ::corners $corners
    define_corners {*}$corners
    foreach corner $corners {
        set variable LIBS_[string toupper $corner]
        foreach lib $::env($variable) {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
}

# The delay cells serve hold repair alone. Left free, setup repair and port
# buffering took them as the smallest buffers, some 3,000 of them.
proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    set_dont_use $::hold_cells
}

proc read_file {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

# Parasitics of the routed wires, through a SPEF for the timer
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# -----------------------------------------------------------------------------
# Stage databases
# -----------------------------------------------------------------------------
proc load_stage {stage {corners {ss ff}}} {
    read_technology
    read_corners $corners
    read_db $::build_dir/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
}

# Stage reports: worst paths and a one-line summary per corner
proc report_stage {stage} {
    set file $::report_dir/$stage.rpt
    set summary {}
    foreach corner $::corners {
        set wns [worst_slack -max -corner $corner]
        set tns [total_negative_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        set hold_tns [total_negative_slack -min -corner $corner]
        lappend summary [format "%s %-3s wns %8.1f tns %11.1f hold %8.1f hold_tns %9.1f" \
            $stage $corner $wns $tns $hold $hold_tns]
    }
    set channel [open $file w]
    puts $channel [join $summary "\n"]
    close $channel
    report_checks -path_delay max -group_path_count 20 -format end >> $file
    report_checks -path_delay max -fields {slew cap input fanout} -digits 1 >> $file
    report_checks -path_delay min -digits 1 >> $file
    report_design_area >> $file
    puts [join $summary "\n"]
}

# Buffers in front of the macros' input pins, the clock pins aside, and
# among them the hold cells that repair inserted (named hold*)
proc report_macro_hold_buffers {file} {
    set buffers {}
    set hold_cells {}
    set pins 0
    set hold_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
                continue
            }
            incr pins
            set held 0
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver NULL
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                    break
                }
                dict set buffers [$driver getName] 1
                if {[string match hold* [$driver getName]]} {
                    dict set hold_cells [$driver getName] 1
                    set held 1
                }
                set net [[$driver findITerm A] getNet]
            }
            incr hold_pins $held
        }
    }
    set channel [open $file w]
    puts $channel "macro_input_pins $pins"
    puts $channel "buffers [dict size $buffers]"
    puts $channel "hold_cells [dict size $hold_cells]"
    puts $channel "pins_behind_hold_cells $hold_pins"
    close $channel
    puts [read_file $file]
}

# Cells, areas, threshold mix and wire of the design
# Delay cells, and the buffers that hold repair inserted
proc is_delay_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match HB* $master] || ([string match hold* [$inst getName]] && [string match BUF* $master])}]
}

# Buffers and inverters of the clock trees
proc is_clock_buffer {inst} {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc report_design_figures {file} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0
    set delay_cells 0
    set clock_cells 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[is_delay_cell $inst]} {
                incr delay_cells
            } elseif {[is_clock_buffer $inst]} {
                incr clock_cells
            }
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    set wire 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            incr wire [[$net getWire] getLength]
        }
    }
    set channel [open $file w]
    puts $channel [format "cells %d" $cells]
    puts $channel [format "logic_cells %d" [expr {$cells - $delay_cells - $clock_cells}]]
    puts $channel [format "delay_cells %d" $delay_cells]
    puts $channel [format "clock_tree_cells %d" $clock_cells]
    puts $channel [format "cell_area_um2 %.1f" $cell_area]
    puts $channel [format "macro_area_um2 %.1f" $macro_area]
    puts $channel [format "core_um %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
    puts $channel [format "utilization_free_area %.4f" [expr {$cell_area / $row_area}]]
    puts $channel [format "slvt_share %.4f" [expr {$slvt / double($cells)}]]
    puts $channel [format "wire_um %.0f" [expr {$wire / double($dbu)}]]
    close $channel
    puts [read_file $file]
}
