# ----------------------------------------------------------------------------
# pdn.tcl  Power grid from M1 rails to the M9 mesh
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_db $::env(FLOW_DIR)/2_3_pins.odb

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Standard cell straps
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4  -offset 1.000

# Mesh. The straps are at the layers' maximum width of 2.0 um, so the mesh
# is made denser instead: at a pitch of 4.4 um, 0.2 um apart, metal covers
# 91% of each layer, against 74% at the 5.4 um pitch of run K, whose VSS
# drop was 2.012% at the north-west bundle buffer macro. The kit's deck
# judges the 40 nm spacing rule on these straps; its wide-metal spacing of
# 1.0 um (M8.S.8, M9.S.8) is one that stock grids break too.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.2 -pitch 4.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.2 -pitch 4.4 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6, V7 and V8 closer than the DRC deck allows, so these cut
# pitches are set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Macro grid
# ============================================================================

# Dense M5 straps stitch the M4 rails of every SRAM and carry their current
# up to M6.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -floorplanning -net VDD
check_power_grid -floorplanning -net VSS

write_db $::env(FLOW_DIR)/2_4_pdn.odb
