# Top power grid

source [file join [file dirname [info script]] top_setup.tcl]
load_checkpoint 1_floorplan

# Join every supply pin to the two rails
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid in the spine and the mesh over the whole die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
foreach {layer straps} [list M7 $straps_m7 M8 $straps_m8 M9 $straps_m9] {
    lassign $straps width spacing pitch
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset 2.0 -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at pdngen's own pitch break the deck's cut spacing, and V8 cuts
# break the GDS wire check, so both connects get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the tiles' M6 grid from the M7 straps over them
define_pdn_grid -macro -cells rxdsp_tile -name tile -voltage_domains CORE -halo 0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# Cross the SRAMs' M4 rails with M5 straps and join them to M6. The halo
# keeps the cell grid's M5 straps off the pin edge, where the router needs
# every M5 track to take the pins out.
define_pdn_grid -macro -cells fakeregfile_128x64 -name sram -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 2_pdn
write_def $results_dir/2_pdn.def
