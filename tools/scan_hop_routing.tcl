# The partitions' scan outputs cross the die to their output stages by the west edge.
# laypnr's set_net_routing keeps each hop, and the buffers that repair adds on it, on M6 and M7.
set hop_nets {}
foreach pin [get_pins u_part*/scan_out*] {
  set net [get_nets -of_objects $pin]
  if {$net ne ""} {
    lappend hop_nets $net
  }
}
set_net_routing -layers M6-M7 {*}$hop_nets
puts "scan hop routing: [llength $hop_nets] nets on M6 to M7"

