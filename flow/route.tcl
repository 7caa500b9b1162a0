# ============================================================================
# route.tcl
# Filler cells and detailed routing
# ============================================================================

source flow/setup.tcl
load_checkpoint groute

set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_layer-$max_route_layer

# Fillers go in ahead of the router, which then keeps its wires clear of
# their shapes.
filler_placement $filler_cells
global_connect
check_placement -verbose

set route_options [list -output_drc $results/route_drc.rpt \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1]
detailed_route {*}$route_options

# A second call goes on from the wires of the first, and often clears the
# few markers that it left.
set markers 0
if {[file exists $results/route_drc.rpt]} {
  set channel [open $results/route_drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
}
if {$markers} {
  puts "Routing again from $markers markers"
  detailed_route {*}$route_options
}

save_checkpoint route
