# ============================================================================
# pdn.tcl: power grid from the rails to the M9 pins
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid: rails, M5 and M6 straps, M9 straps and pins
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east to west, so M6 reaches M9 through stacked vias.
# The wider cut pitch keeps the stacked V6 to V8 cuts apart.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114

# ============================================================================
# M8 grid
# ============================================================================

# Each M8 strap lies over an M6 strap of its own net, so that the M8 pads of
# the other net's stacked vias stay clear of it
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M8 -width 1.6 -spacing 6.5 -pitch 16.2 -offset 8.613 -starts_with POWER
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Memories
# ============================================================================

# Their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells $::env(MACROS) -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
