# Layout picture of a level

read_db $::env(PICTURE_ODB)

# Show the cells and macros, and the wires too where PICTURE_ROUTED is 1
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED) ? "true" : "false"}]
gui::show "
gui::set_display_controls {Nets/*} visible $routed
gui::set_display_controls {Layers/*} visible $routed
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls {Misc/Instances/Names} visible false
gui::set_display_controls {Heat Maps/*} visible false
gui::set_display_controls {Layers/M8} visible false
gui::set_display_controls {Layers/M9} visible false
gui::set_display_controls {Layers/V8} visible false
save_image -width 700 $::env(PICTURE_PNG)
" false
exit
