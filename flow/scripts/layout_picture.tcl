# Layout picture of a placed level

read_db $::env(PICTURE_ODB)

# Show the cells and macros alone
gui::show "
gui::set_display_controls {Nets/*} visible false
gui::set_display_controls {Layers/*} visible false
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls {Misc/Instances/Names} visible false
gui::set_display_controls {Heat Maps/*} visible false
save_image -width 700 $::env(PICTURE_PNG)
" false
exit
