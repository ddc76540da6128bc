# ==========================================================================
# image.tcl  Placement density picture of the top
# ==========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells are too small to draw at this scale, so the picture shows their
# density over the blocks. The grid and the signal wires are left out.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Signal false}
lappend options -display_option [list {Heat Maps/Placement Density} true]
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
