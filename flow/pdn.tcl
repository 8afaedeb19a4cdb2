# Power grid

source flow/load.tcl
read_db $build/2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "rxb_port"} {
    # Cell rails on M1 and M2, tied by dense M5 straps, which are also the partition's supply pins for the top.
    # The straps stay on M5, so they must carry the whole partition with no M6 over it.
    define_pdn_grid -name core -voltage_domains CORE -pins M5
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.5
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
} else {
    # Rails on M1 and M2, a fine M5 and M6 mesh for the logic, and M7 to M9 carrying the supply from the bumps.
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 43.2 -offset 4.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 43.2 -offset 4.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # The default via arrays between M6 and M7 and between M8 and M9 stand closer than the cut spacing allows.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # The SRAM supply pins run across each macro on M4, and M5 straps over the macro pick them up.
    define_pdn_grid -name memories -voltage_domains CORE -macro \
        -cells {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} -halo [lrepeat 4 $macro_halo]
    add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
    add_pdn_connect -grid memories -layers {M4 M5}
    add_pdn_connect -grid memories -layers {M5 M6}

    # The partitions bring their supply up on M5 straps, which the M6 straps of the top cross.
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rxb_port -halo [lrepeat 4 $macro_halo]
    add_pdn_connect -grid partitions -layers {M5 M6}
}
pdngen
global_connect

write_db $build/3_pdn.odb
