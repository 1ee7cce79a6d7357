# Supply pins of added cells

# Buffers from placement and repair come without supply connections, and
# the flow connects them only at its final report. Connect them after each
# step that adds cells so that every checked database is complete.
global_connect
