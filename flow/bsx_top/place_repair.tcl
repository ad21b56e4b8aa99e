# setup repair before legalization
# the stock placement step only repairs slew and load, so the placed timing would still carry
# the unsized drivers that synthesis left on long wires across the north strip
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
