# Supply pins of added cells

# Buffers from placement and repair come without supply connections, and
# the flow connects them only at its final report. Connect them after each
# step that adds cells so that every checked database is complete.
# global_connect skips cells marked do-not-touch, such as the clock spine
# and trunk, so their mark is lifted around it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
