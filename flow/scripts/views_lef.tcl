# ============================================================================
# views_lef.tcl: abstract of the routed block
# ============================================================================

read_db $::env(FINAL_ODB)

# The bloated obstructions span the bounding box of the block's shapes, which
# ends at the core on the east side, where no pin lies. A blockage over the
# whole outline, in this session only, widens them to the outline.
set block [ord::get_db_block]
set die   [$block getDieArea]
set m1    [[ord::get_db_tech] findLayer M1]
odb::dbObstruction_create $block $m1 [$die xMin] [$die yMin] [$die xMax] [$die yMax]

# Every layer that holds the block's wiring is blocked whole: the chip routes
# no signal over the block and meets its supply only on the M9 pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
