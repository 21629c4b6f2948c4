set_thread_count $::env(NUM_CORES)
read_db $::env(FLOW_DIR)/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The offset keeps every cell in the SRAM channels within 4.2 um of a strap pair, because the SRAM clock
# drivers there load their M1 and M2 rails more than any other cell.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.392
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper mesh
# M7 straps lie only under the M9 straps and over the SRAMs, where they carry M6 up to M8, so M7 stays free
# for signals elsewhere. M8 repeats at the M6 pitch, so no M7 strap runs more than 2.7 um to an M8 row.
set mesh_pitch 21.6
set mesh_offset 4.0
set mesh_width 1.6
set mesh_spacing 2.4
set joint_width 0.544
set joint_offset [expr {$mesh_offset + ($mesh_width - $joint_width) / 2}]
set joint_spacing [expr {$mesh_width + $mesh_spacing - $joint_width}]
add_pdn_stripe -grid core -layer M7 -width $joint_width -spacing $joint_spacing -pitch $mesh_pitch -offset $joint_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.1 -pitch 5.4 -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

# Connections
# V6 cuts 34 nm apart break the deck's 45 nm spacing, and the default M8-M9 array breaks the GDS, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# M5 straps cross each SRAM's M4 supply stripes and meet the core grid's M6. Two M7 pairs over each SRAM take
# its current up to M8 within about 2 um, where it used to run up to 9 um along M6 to the mesh joints.
# The SRAM grid replaces the core's M7 within its halo, and where two SRAMs stand back to back pdngen keeps
# one strap of each pair in the shared halo.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 1.2
add_pdn_stripe -grid sram -layer M7 -width $joint_width -spacing 0.5 -pitch 4.18 -offset 1.568
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

# WIRE RESISTANCE
# The platform gives M8 and M9 no resistance, which stops a power analysis (PSM-0021). The values are the
# extraction rules' per micron, in the Liberty's kilohm, so one SS view is read first to set the units.
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

write_db $::env(FLOW_DIR)/pdn.odb
