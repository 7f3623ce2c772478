# openroad -exit flow/save_image.tcl, with IMAGE_ODB and IMAGE_PNG set
# The cells are too small to draw at this scale, so the picture is their density over the macros.

read_db $::env(IMAGE_ODB)
save_image -width 900 -display_option {{Layers/*} false} -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE_PNG)
