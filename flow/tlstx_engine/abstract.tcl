# ==========================================================================
# abstract.tcl  LEF abstract of the routed engine
# ==========================================================================

read_db $::env(ENGINE_RESULTS)/6_final.odb

# Every layer up to M6 carries wiring over the whole core, so each is
# written as one obstruction, with the pins and M6 supply straps cut out.
write_abstract_lef -bloat_occupied_layers $::env(ENGINE_VIEWS)/tlstx_engine.lef
