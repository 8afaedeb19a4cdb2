# Scan flops, swapped in before the floorplan

set scan_block [ord::get_db_block]
set scan_enable [[$scan_block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $scan_block scan_en]
    [$scan_block findBTerm scan_en] connect $scan_enable
}

# Swap
# scan_replace crashes on this kit, so we swap the cells in the database. SDFH gives QN = !D with SE low, as DFFHQN
# does. SI stays open until flow/scan_stitch.tcl orders the placed flops into chains.
set swapped 0
foreach inst [$scan_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "scan swap: no SDFHx${size}_ASAP7_75t_$vt for [$inst getName]" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# The reset synchronizers' DFFASRHQN flops have no scan twin, so they stay as they are and off the chains.
set left 0
set kept 0
foreach inst [$scan_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFHQN* $master_name]} { incr left }
    if {[string match DFFASRHQN* $master_name]} { incr kept }
}
if {$left} { error "scan swap: $left DFFHQN flops have no SDFH twin" }
puts "scan swap: $swapped DFFHQN flops replaced by SDFH, $kept DFFASRHQN flops kept off the chains"
