# Replica subtractor sign-off, 1,228.8 MHz speed grade on the standard outline

include = [
    "signoff/replica_subtractor_fast.limits.toml",
    "signoff/replica_subtractor.common.toml",
    "signoff/replica_subtractor.faults.toml",
    "signoff/replica_subtractor_fast.supply.toml",
]
design = "design.json"

# The layout read, which an early power and IR reading points at a stage's DEF (-D layout=...)
[vars]
layout = "build/flow_fast/6_final.def"

# The speed grade lays out the netlist that its outline's synthesis names
[files]
synth = "build/flow/1_synth/synth.v"
def = "${layout}"
gds = "build/flow_fast/6_final.gds"
