# decap and filler
# Every flavour is needed. A gap takes fill of its neighbours' implant, and with the
# RVT cells alone the placer found no filler for the gaps between LVT cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
