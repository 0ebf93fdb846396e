# ====================================================================
# bbf.toml : sign-off configuration of the base revision
# ====================================================================
include = ["signoff/bbf.limits.toml", "signoff/bbf.power.toml", "signoff/bbf.common.toml"]
design  = "design.json"
patience = 4

[vars]
build = "bbf"

[files]
synth = "build/$build/1_synth.v"
odb   = "build/$build/6_final.odb"
gds   = "build/$build/6_final.gds"
