# =============================================================================
# picture.tcl  layout picture of a saved stage
# =============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# Cells and macros over a faint grid: the supply straps would hide the cells
save_image -resolution $::env(RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
