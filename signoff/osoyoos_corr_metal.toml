# osoyoos_corr with POLARITY, made on metal and via layers alone on the
# product chip (the chip with the SAMPLE_LOST ECO)
include = ["signoff/osoyoos_corr.limits.toml", "signoff/osoyoos_corr.common.toml"]
name = "osoyoos_corr_metal"
design = "build/metal/src/design.json"

[files]
synth = "build/metal/osoyoos_corr/synth/osoyoos_corr.v"
def = "build/metal/osoyoos_corr/final.def"
gds = "build/metal/osoyoos_corr/final.gds"

# Every cell stays where the product chip has it, fill included, so the base
# masks are reused; only the changed nets' wiring and the fill of the layers
# they run on may differ.
[frozen]
start = "build/eco/osoyoos_corr/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: spare cells are rewired in place, and the changed nets, existing nets that gain a load among them, are routed again on Metal1 to Metal5 with every other net held; Metal1 to Metal5, Via1 to Via4 and their fill may change, TopVia1 and above may not"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The changed nets of build/metal/osoyoos_corr/changed_nets.txt (151 on the
# layout with the lanes' grid of TopMetal1 straps)
[[goal]]
figure = "nets_rerouted"
max = 151
