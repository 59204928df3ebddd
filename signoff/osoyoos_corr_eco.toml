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
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "a functional ECO on the routed chip: only the SAMPLE_LOST logic, its cones and the chain that takes its registers change"
