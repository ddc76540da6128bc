# ==========================================================================
# abstract.tcl  LEF abstract of the placed engine
# ==========================================================================

read_db $::env(ENGINE_RESULTS)/3_6_place_repair_timing.odb

# Signal routing will fill M1 to M6 over the whole core, so each of them is
# blocked in this session before the abstract is written.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

write_abstract_lef -bloat_occupied_layers $::env(ENGINE_VIEWS)/tlstx_engine.lef
