# osoyoos_corr with the SAMPLE_LOST ECO, made on the released routed chip
include = ["signoff/osoyoos_corr.limits.toml", "signoff/osoyoos_corr.common.toml"]
name = "osoyoos_corr_eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/osoyoos_corr/synth/osoyoos_corr.v"
def = "build/eco/osoyoos_corr/final.def"
gds = "build/eco/osoyoos_corr/final.gds"

# The ECO starts from the released chip. Its new registers, the cones of
# the registers it changes and the gates swept from the old cones are new
# or gone; every other cell keeps its place, the ports and pins their
# shapes and the die its outline.
[frozen]
start = "build/osoyoos_corr/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "u_core.u_reg_file.lost_count_q*", "u_core.u_reg_file.irq_status_q*5*", "u_core.u_reg_file.irq_enable_q*5*", "eco_tap*",
  "_14274_", "_14275_", "_14276_", "_14277_", "_14278_", "_14279_", "_14280_", "_14281_",
  "_22766_", "_22767_", "_22768_", "_22769_",
]
reason = "a functional ECO on the routed chip: the twelve SAMPLE_LOST registers join the clock tree at a leaf of their neighbours, and the twelve gates that drove only the old cones of irq_q and xfer_q[5] are swept (build/eco/osoyoos_corr/removed_cells.txt); new cells are placed in free rows, and no kept cell moves"

# Bounds on the change: twelve registers with about ten gates of cone each,
# no kept cell moved or resized
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
