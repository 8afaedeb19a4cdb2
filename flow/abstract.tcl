# Partition abstract: one timing view for the corner in CORNER, and the LEF from the slow session

source flow/load.tcl
read_db $build/4_place.odb

# The views are written without driving cells, because write_timing_model would count the driver into every arc.
set ::no_port_drivers 1
read_constraints constraints/$design.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corners -cell_name $design $build/${design}_$corners.lib
if {$corners eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
