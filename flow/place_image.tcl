# Placed layout picture

read_db $::env(IMAGE_ODB)

# Show cells and macros, with the power grid and M7 blockages hidden
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Layers/M5" visible false
gui::set_display_controls "Layers/M6" visible false
gui::set_display_controls "Layers/M7" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
save_image -resolution 0.25 $::env(IMAGE_PNG)
puts "Placed picture: $::env(IMAGE_PNG)"
