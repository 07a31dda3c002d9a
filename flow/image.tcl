source $::env(FLOW_DIR)/platform.tcl

read_db $out/$::env(IMAGE_STAGE).odb

# layout picture
# The supply nets are hidden, so the macros, cells and pins can be seen.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/$design.png
