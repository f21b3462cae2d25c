# Replica subtractor sign-off: ECO 2, the speed grade's reset values of BLOCK_TIMEOUT and PAUSE_LIMIT,
# a metal-only change of the speed grade's routed database through its spare cells

include = [
    "signoff/replica_subtractor_fast.limits.toml",
    "signoff/replica_subtractor.common.toml",
    "signoff/replica_subtractor_eco2.faults.toml",
    "signoff/replica_subtractor_fast.supply.toml",
]
design = "eco/design.json"

[vars]
layout = "build/eco/flow/6_final.def"

# The patched RTL, synthesized with the released script at the period of the speed grade's netlist
[files]
synth = "build/eco/flow/1_synth/synth.v"
def = "${layout}"
gds = "build/eco/flow/6_final.gds"

# The ECO starts from the speed grade's release 3.0 database, which make rebuilds and checks against its masks
[frozen]
start = "build/flow_fast/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a metal-only change: seven spare cells and five released gates are rewired in their places, and only nets change"

# Bounds of the change, derived in the ECO's run record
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

[[goal]]
figure = "nets_rerouted"
max = 17
