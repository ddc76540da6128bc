# ==========================================================================
# image.tcl  Picture of the routed engine
# ==========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The M1 rails and the M5 and M6 straps and wires would cover the rest, so
# the picture shows M2 to M4.
set options {}
foreach layer {M1 M5 M6} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
