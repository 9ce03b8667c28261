# ============================================================================
# mirror.tcl: cell mirroring in a session of its own
# ============================================================================

read_db $::env(MIRROR_DB)
optimize_mirroring

set handle [open $::env(MIRROR_ORIENTS) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $handle [list [$inst getName] [$inst getOrient]]
}
close $handle
