# Metal2 is crowded by pin access; derating it keeps detailed routing short.
# Set only for global routing: in placement the same values inflate the cells
# and the placer overflows.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# control trees free for antenna diodes
puts "control nets released for routing: [control_nets_dont_touch 0]"
