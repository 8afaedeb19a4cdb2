# Level abstract: one timing view for the corner in CORNER, and the LEF and clock insertion from the slow session

source flow/load.tcl
read_db $build/6_final.odb
read_spef $build/6_final.spef

# The views are written without driving cells, because write_timing_model would count the driver into every arc.
set ::no_port_drivers 1
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc

# write_timing_model gives each input a scalar setup and hold constraint at the input transition of the session.
# Written at zero transition, the partition's slow view read every setup constraint 14 ps short of the one at a
# 40 ps transition and 30 ps short at 100 ps, pin for pin, because each input enters through a buffer of one kind;
# the top's wires bring up to about 110 ps. So the model is written once at each transition below, and the
# constraints of the four are joined into tables over the constrained pin's transition (ps), which the timer
# interpolates, and beyond the last point extrapolates.
set input_slews {0 50 150 300}
set data_inputs [all_inputs -no_clocks]
if {![llength $data_inputs]} { error "abstract: no data inputs" }
set texts {}
foreach slew $input_slews {
    set_input_transition $slew $data_inputs
    set file $build/${design}_${corners}_slew$slew.lib
    write_timing_model -library_name ${design}_$corners -cell_name $design $file
    set channel [open $file]
    lappend texts [read $channel]
    close $channel
    file delete $file
}

# Each scalar constraint, in the order written: the four files differ only in these numbers.
set scalar {(rise|fall)_constraint\(scalar\) \{\s*values\("([^"]+)"\);\s*\}}
set columns {}
foreach text $texts {
    set values {}
    foreach {match edge value} [regexp -all -inline $scalar $text] {
        lappend values $value
    }
    lappend columns $values
}
set count [llength [lindex $columns 0]]
if {$count == 0} { error "abstract: no scalar constraint in the model" }
foreach values $columns {
    if {[llength $values] != $count} { error "abstract: the models at [join $input_slews {, }] ps differ in their constraints" }
}
set base [lindex $texts 0]
set outside {}
foreach text $texts {
    lappend outside [regsub -all $scalar $text {}]
}
foreach text [lrange $outside 1 end] {
    if {$text ne [lindex $outside 0]} { error "abstract: the models at [join $input_slews {, }] ps differ outside their constraints" }
}
set index [join [lmap slew $input_slews { format %.5f $slew }] {, }]
set template "  lu_table_template(input_transition) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  \}\n"
set first [string first "  lu_table_template(" $base]
if {$first < 0} { error "abstract: no table template in the model" }
set view [string range $base 0 [expr {$first - 1}]]$template
set rest [string range $base $first end]
set n 0
while {[regexp -indices $scalar $rest match edge]} {
    lassign $match from to
    set table [join [lmap values $columns { lindex $values $n }] {, }]
    append view [string range $rest 0 [expr {$from - 1}]]
    append view "[string range $rest {*}$edge]_constraint(input_transition) \{\n          index_1(\"$index\");\n"
    append view "          values(\"$table\");\n        \}"
    set rest [string range $rest [expr {$to + 1}] end]
    incr n
}
append view $rest
if {$n != $count} { error "abstract: joined $n of $count constraints" }
set channel [open $build/${design}_$corners.lib w]
puts -nonewline $channel $view
close $channel
puts "abstract: $count input constraints as tables over [join $input_slews {, }] ps of input transition"

if {$corners eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef

    # The top's branch to each partition leads the top's registers by the partition's own mean insertion.
    set latency [open $build/${design}_clock_latency.tcl w]
    puts $latency "# Mean core_clk insertion of the partition's registers at SS, written by flow/abstract.tcl"
    puts $latency [format "set partition_clock_latency %.1f" [mean_clock_arrival core_clk]]
    close $latency
}
