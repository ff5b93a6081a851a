# ============================================================================
# image.tcl : placement picture of one stage
# ============================================================================

# Cells and macros without the supply grid at 0.2 um a pixel, since the
# viewer leaves out cells drawn smaller than that. make then shrinks the
# picture to a small palette image.
read_db $::env(LEVEL_DIR)/$::env(IMAGE_STAGE).odb
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(IMAGE_FILE)
