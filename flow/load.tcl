# Session setup shared by the OpenROAD stages

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set reports $build/reports
file mkdir $reports
source flow/$level.settings.tcl
set_thread_count $::env(THREADS)

# Technology and cells
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform $vt }]
set macro_lefs [lmap macro $macros { format %s/lef/%s.lef $platform $macro }]
if {$level eq "rxb_top"} {
    lappend macro_lefs $::env(PORT_DIR)/rxb_port.lef
}

# Corners
# The SRAM macros have a typical view only, so both corners read it and the SDC derates it by 10%.
set corners {ss ff}
if {[info exists ::env(CORNER)]} {
    set corners $::env(CORNER)
}
define_corners {*}$corners
# The kit's Liberty files raise these two warnings thousands of times (output timing groups, arcs between corners).
suppress_message STA 1212
suppress_message STA 1111
foreach corner $corners {
    foreach file [glob $lib_dir/*_[string toupper $corner]_nldm_*.lib] {
        read_liberty -corner $corner $file
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    if {$level eq "rxb_top"} {
        read_liberty -corner $corner $::env(PORT_DIR)/rxb_port_$corner.lib
    }
}

# Constraints read strictly
# A pattern in the SDC that matches nothing is an error here, so a renamed port or register cannot drop a constraint.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $queries {
        rename ::$command ::strict_$command
        proc ::$command {args} [format {
            set flags {}
            set patterns {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {$word in {-filter -of_objects -hsc}} {
                    lappend flags $word [lindex $args [incr i]]
                } elseif {[string match -* $word]} {
                    lappend flags $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $flags && "-of_objects" ni $flags} {
                foreach pattern $patterns {
                    if {![llength [::strict_%1$s -quiet {*}$flags $pattern]]} { error "%1$s: $pattern matches nothing" }
                }
            }
            return [uplevel 1 ::strict_%1$s $args]
        } $command]
    }
    set failed [catch { uplevel #0 [list source $file] } message]
    foreach command $queries {
        rename ::$command {}
        rename ::strict_$command ::$command
    }
    if {$failed} { error "$file: $message" }
}
