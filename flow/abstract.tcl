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
# Delay and transition tables of arcs from data inputs through to outputs (the top's APB paths) are over the load
# alone, at the session's input transition, so they are joined in the same way into tables over both.
set delay {(cell_rise|cell_fall|rise_transition|fall_transition)\((template_\d+)\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);\s*\}}
set delay_columns {}
foreach text $texts {
    lappend delay_columns [lmap {match kind template loads values} [regexp -all -inline $delay $text] { set values }]
}
set joined_tables 0
set joined_texts {}
foreach text $texts {
    set index 0
    set rest $text
    set joined {}
    while {[regexp -indices $delay $rest match kind template loads]} {
        lassign $match from to
        set tables [lmap values $delay_columns { lindex $values $index }]
        append joined [string range $rest 0 [expr {$from - 1}]]
        if {[llength [lsort -unique $tables]] == 1} {
            append joined [string range $rest $from $to]
        } else {
            set rows [join [lmap table $tables { format {"%s"} $table }] {, }]
            incr joined_tables
            append joined "[string range $rest {*}$kind](input_and_load) \{\n          index_1(\"[join [lmap slew $input_slews { format %.5f $slew }] {, }]\");\n"
            append joined "          index_2(\"[string range $rest {*}$loads]\");\n          values($rows);\n        \}"
        }
        set rest [string range $rest [expr {$to + 1}] end]
        incr index
    }
    lappend joined_texts $joined$rest
}
set texts $joined_texts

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
if {$joined_tables} {
    append template "  lu_table_template(input_and_load) \{\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n    index_1(\"$index\");\n    index_2(\"1, 2\");\n  \}\n"
}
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
