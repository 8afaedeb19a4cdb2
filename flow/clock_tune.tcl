# Scheduled branches tuned on a global route of the tree, routed afresh in the next stage

source flow/load.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc

set route_step tune
source flow/route_setup.tcl

source flow/clock_branches.tcl
source $partition_latency_file
report_scheduled_branches [scheduled_groups] $reports/tune_schedule.txt
retune_scheduled_branches
global_connect
write_db $build/5_1_tune.odb
