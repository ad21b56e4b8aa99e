# The platform estimates clock wires at M3-like resistance. The tree is routed on
# M5 and above, which has about a third of it, so the builder is told so.
set_wire_rc -clock -layer M5
