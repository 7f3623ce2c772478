# openroad -exit flow/save_image.tcl, with IMAGE_ODB and IMAGE_PNG set; placement and macros only

read_db $::env(IMAGE_ODB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
save_image -width 900 $::env(IMAGE_PNG)
