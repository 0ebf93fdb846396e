# ====================================================================
# bbf_eco.toml : sign-off configuration of the ECO revision
# ====================================================================
include = ["signoff/bbf.limits.toml", "signoff/bbf.power.toml", "signoff/bbf.common.toml"]
name    = "bbf_eco"
design  = "build/bbf_eco/design.json"
patience = 4

[files]
synth = "build/bbf_eco/1_synth.v"
odb   = "build/bbf_eco/7_final.odb"
gds   = "build/bbf_eco/7_final.gds"

# ====================================================================
# Frozen against the signed-off base
# ====================================================================
[frozen]
start  = "build/bbf/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# ====================================================================
# ECO size, also counted by eco/count.py
# ====================================================================
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
