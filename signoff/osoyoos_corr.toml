# osoyoos_corr: the chip, with pad ring, top logic, three SRAMs and four lanes
include = ["signoff/osoyoos_corr.limits.toml", "signoff/osoyoos_corr.common.toml"]
design = "design.json"

[files]
synth = "build/osoyoos_corr/synth/osoyoos_corr.v"
def = "build/osoyoos_corr/final.def"
gds = "build/osoyoos_corr/final.gds"
