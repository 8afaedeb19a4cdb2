# Fill, extraction, final reports and the netlist, DEF and SPEF hand-off views

source flow/load.tcl
# The partition's last ECO is its hold repair, named by FINAL_INPUT
read_db $build/[expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_3_eco"}].odb
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc

# Fill
filler_placement $fill_cells
check_placement -verbose
global_connect
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def

# Extraction
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}

# Hand-off views
write_verilog $build/6_final.v

set parasitics_source extracted
set stage_name final
source flow/report.tcl
report_clock_skew > $reports/final_skew.txt
