# Connect the supplies

# Buffers and resized cells that a step adds come without supply
# connections, so every step that adds cells ends with this. Cells kept
# from repair (the spine repeaters) are released for the connection only,
# because global_connect skips a cell marked do-not-touch.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
