# ------------------------------------------------------------------
# pdn.tcl   power grid, M1 rails to M8 supply pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set out $::env(FLOW_OUT)

read_db $out/2_floorplan.odb
source [file join [file dirname [info script]] modes.tcl]

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# M6 and M8 both run horizontal, so M7 straps join them. The M8
# straps are the supply pins of the block.
define_pdn_grid -name core -voltage_domains CORE -pins M8

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.128 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array breaks the via spacing rule; this pitch keeps
# the cuts apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# ------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------

# The SRAM supplies are M4 bars under the M5 straps of the core grid.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db  $out/3_pdn.odb
write_def $out/3_pdn.def
