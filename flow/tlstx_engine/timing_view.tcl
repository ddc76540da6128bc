# ==========================================================================
# timing_view.tcl  Liberty view of the routed engine, one corner
# ==========================================================================

set corner $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(ENGINE_RESULTS)/6_final.odb

# Without driving cells, since the model would count them into every arc.
# Port delays count from the built tree's mean arrival.
set ::sdc_views 1
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)

set spef $::env(ENGINE_VIEWS)/tlstx_engine_$corner.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

write_timing_model -library_name tlstx_engine_$corner -cell_name tlstx_engine \
  $::env(ENGINE_VIEWS)/tlstx_engine_$corner.lib
