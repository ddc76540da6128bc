# ==========================================================================
# image.tcl  Picture of the placed top
# ==========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, blocks and the upper grid; rails and signal wires would hide them
set options {}
foreach layer {M1 M2 M3 M4 M5 M6} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Signal false}
save_image -resolution 0.25 {*}$options $::env(IMAGE_PNG)
