# Power grid: M1 and M2 rails, M5 and M6 mesh, M7 to M9 up to the bumps

# sensor
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "thermal_sensor"} {
    set sensor $inst
  }
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern [string map {. \\. [ \\[ ] \\]} [$sensor getName]] -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# M7 straps come in VDD and VSS pairs on a 10 um pitch, and the first pair
# east of the sensor sets the offset. M8 and M9 are nearly solid, with
# straps at the width limit of 2 um, because a bump feeds M9 only under its
# pad and both layers are thin.
set mesh_pitch 10.0
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set sensor_east [expr {[[$sensor getBBox] xMax] / double($dbu)}]
set mesh_offset [expr {fmod($sensor_east + 1.0 - $core_west, $mesh_pitch)}]

# standard cells and mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch $mesh_pitch -offset $mesh_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M4 supply pins up to the mesh
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# sensor
# VDDA and the sensor's VSS rise on M7 to M9 over the sensor, where its own
# bumps land. pdngen rejects a grid net that ends below the top layer there.
# A halo of 1 um brings the core straps close enough to carry the sensor's
# VSS, which has no bump of its own.
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells thermal_sensor -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 1.0 -pitch 4.0 -offset 1.0 -nets {VDDA VSS}
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 0.4 -pitch 4.0 -offset 0.4 -nets {VDDA VSS}
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -spacing 0.4 -pitch 4.0 -offset 0.4 -nets {VDDA VSS}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch {0.114 0.114}
