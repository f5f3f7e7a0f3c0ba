# ============================================================================
# image.tcl    Layout picture of a placed stage
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Without the GUI the display controls are fixed, so the picture shows every
# layer, the grid included.
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
