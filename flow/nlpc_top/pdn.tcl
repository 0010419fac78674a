# ============================================================================
# pdn.tcl              Power grid: M1 to M9, tiles and SRAM
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, M5 and M6 straps for the strips and channels, then
# M7 over everything (landing on the tiles' M6 pins), M8 and M9 as the
# mesh under the bumps. The M9 straps are the macro's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400  -offset 1.500
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400  -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.800 -offset 2.700
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 3.800 -pitch 10.800 -offset 2.700
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 3.800 -pitch 10.800 -offset 2.700

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# The default V6 and V8 arrays break the deck's cut spacing, so both
# connections get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# The tiles route up to M6 and bring their supplies out on M6, so the top's
# M7 straps land on those pins.
define_pdn_grid -macro -cells nlpc_tile -name tiles -voltage_domains CORE \
  -halo "$::env(NLPC_PDN_HALO) $::env(NLPC_PDN_HALO) $::env(NLPC_PDN_HALO) $::env(NLPC_PDN_HALO)"
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Coefficient SRAM
# ----------------------------------------------------------------------------

# The SRAM's rails run on M4, so M5 straps cross them and M6 straps carry
# them up to the M7 straps.
define_pdn_grid -macro -cells fakeram_256x128 -name sram -voltage_domains CORE \
  -halo "$::env(NLPC_PDN_HALO) $::env(NLPC_PDN_HALO) $::env(NLPC_PDN_HALO) $::env(NLPC_PDN_HALO)"
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.540
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 1.504
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
