# ==============================================================================
# picture.tcl : layout picture of a placed level
# ==============================================================================

read_db $::env(STAGE_INPUT)

# Rails and straps hide the cells, so only the macros' own layers stay on
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal4 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {Misc/Instances/Pins true} \
    $::env(PICTURE)
