# Settings of the chip's metal-only change (metal_route.tcl), kept apart from
# the chip's own (setup.tcl), which every stage of the product chip reads and
# stamps: a change to these builds the metal-only chip again, not the product

# Layers of a metal-only change's routing. The changed nets include existing
# nets that gain a load, which are routed again whole: on Metal2 and Metal3
# alone the register file's region overflowed at global route, so they take
# the signal layers of the route stage, and Metal1, which a change alters in
# any case where a spare's input leaves its tie, is open to them as well: on
# the chip with the lanes' new grid, the held wiring walled in two pins of a
# driver of a rerouted net on Metal2 and the router left 46 violations,
# which Metal1 cleared. TopMetal1 and TopMetal2 stay as they are.
set ::metal(route_layers) Metal1-Metal5
