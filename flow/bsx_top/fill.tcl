# decap and filler ahead of detailed routing
# Placed after routing, they could break spacing to wires already drawn.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
