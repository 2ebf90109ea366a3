# ------------------------------------------------------------------------------
# picture.tcl : layout picture of one stage from its DEF
# ------------------------------------------------------------------------------

source flow/settings.tcl

set stage $::env(STAGE)

read_physical
read_def $results/$stage.def

# cells and macros, without the grid and rows
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Rows/* false} \
    [file normalize $results/$stage.png]
