# laypnr: the detailed route after a restore of held trunk wires (flow/trunk_hold.tcl)
# takes the restored nets first and moves them last, on their guides' layers
set trunk_hold_route_options [list -first_nets $trunk_hold_restored]
