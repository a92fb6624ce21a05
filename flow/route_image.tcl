read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_IMAGE_DEF)

# cells, macros and signal wires; fill and the supply grid would hide the rest
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Obstructions" visible false
save_image -width 1600 $::env(LAYOUT_IMAGE_PNG)
