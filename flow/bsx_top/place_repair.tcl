# constraints read again
# The scan output stages are stitched in after global placement, where the constraints were
# first read, so their hops get the shift budget only from this read on.
read_sdc $::env(LEVEL_SDC)

# scan hop layers
# The partitions' scan outputs run across the die to their output stages on the upper layers.
# The tools' make include names the script that keeps them there.
source $::env(SCAN_HOP_ROUTING_TCL)

# setup repair before legalization
# the stock placement step only repairs slew and load, so the placed timing would still carry
# the unsized drivers that synthesis left on long wires across the north strip
estimate_parasitics -placement
repair_timing -setup -setup_margin 15 -repair_tns 100

# hold at the reset synchronizers
# apb_rst_n comes in with no minimum delay, so its removal at the synchronizer's flops is short
# already before the tree; the few buffers it takes are set here, where they cost no routing
repair_timing -hold
