# Routing layers of single nets

dict for {layers names} $::hook_net_layers {
  set nets [get_nets $names]
  if {[llength $nets] != [llength $names]} {
    error "net layers: [llength $names] names found [llength $nets] nets"
  }
  set_net_routing -layers $layers $nets
  puts "net layers: [llength $names] nets held on $layers"
}
