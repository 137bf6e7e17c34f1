# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 alternate nets every 2.5 um, VSS centred 1.25 um from the die's
# corner, so that three straps of each net lie under every 16 um bump of the
# 50 um grid. M6 lies in the gaps between the M8 straps, since pdngen builds no
# M5 to M8 stack through a strap.
set pitch 5.0
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set offset_x [expr { fmod(1.25 - double([$core xMin]) / $dbu + 10 * $pitch, $pitch) }]
set offset_y [expr { fmod(1.25 - double([$core yMin]) / $dbu + 10 * $pitch, $pitch) }]
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $pitch -offset [expr { $offset_y + $pitch / 4 }]
add_pdn_stripe -grid core -layer M8 -width 1.5 -pitch $pitch -offset $offset_y -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.5 -pitch $pitch -offset $offset_x -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Over the SRAMs M5 ties the macros' M4 rails and is wide, since no bus crosses
# the bodies. M6 widens too but keeps most tracks for the bank controls.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -starts_with GROUND -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.984 -pitch 4.0 -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.544 -pitch $pitch -offset [expr { $offset_y + $pitch / 4 }]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4 -max_columns 4
