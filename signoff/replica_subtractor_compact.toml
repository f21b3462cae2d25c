# Replica subtractor sign-off, compact derivative

include = [
    "signoff/replica_subtractor_compact.limits.toml",
    "signoff/replica_subtractor.common.toml",
    "signoff/replica_subtractor.faults.toml",
    "signoff/replica_subtractor_compact.supply.toml",
]
design = "design.json"

# The layout read, which an early power and IR reading points at a stage's DEF (-D layout=...)
[vars]
layout = "build/flow_compact/6_final.def"

# The compact block takes the standard build's synthesized netlist and lays it out in its own folder
[files]
synth = "build/flow/1_synth/synth.v"
def = "${layout}"
gds = "build/flow_compact/6_final.gds"
