read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_IMAGE_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 1600 $::env(LAYOUT_IMAGE_PNG)
