read_db $::env(ODB)

# The west edge, where three of the four branches are, with the ECO's cells highlighted and signal wires hidden
gui::clear_highlights -1
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match eco1_se_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
  }
}
save_image -area {0 88 12 124} -resolution 0.01 -display_option {Nets/Power false} -display_option {Nets/Signal false} \
  -display_option {Nets/Ground false} $::env(PICTURE)
