# ==========================================================================
# timing_view.tcl  Liberty view of the placed engine, one corner
# ==========================================================================

set corner $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(ENGINE_RESULTS)/3_6_place_repair_timing.odb

# Without driving cells, since the model would count them into every arc.
set ::sdc_views 1
read_sdc $::env(ENGINE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name tlstx_engine_$corner -cell_name tlstx_engine \
  $::env(ENGINE_VIEWS)/tlstx_engine_$corner.lib
