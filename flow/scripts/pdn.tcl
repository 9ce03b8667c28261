# ============================================================================
# pdn.tcl: power grid from the rails to the M9 pins
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid: rails, M5 to M7 straps, M8 and M9 mesh with the M9 pins
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# M7 straps are 0.288 um wide, so that the kit's wide via rule puts V6 bars
# exactly as wide as the strap, which the deck requires
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072  -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412  -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 10.512 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.1    -pitch 5.4  -offset 1.1
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.8    -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs the V6 bars 34 nm apart, and the deck wants 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# The wider cut pitch keeps the V8 arrays within the deck's spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Memories
# ============================================================================

# The memories draw most of the block's current through their M4 pins. Their
# own M5 straps at 2.16 um give those pins twice the vias up to M6, and
# their own M7 straps take the current from every M6 strap over them up to M8.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells $::env(MACROS) -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid memories -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_stripe -grid memories -layer M7 -width 0.288 -spacing 1.712 -pitch 4.0  -offset 1.0

add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid memories -layers {M7 M8}

pdngen
