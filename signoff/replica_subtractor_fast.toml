# Replica subtractor sign-off, 1,228.8 MHz speed grade on the standard outline

include = [
    "signoff/replica_subtractor_fast.limits.toml",
    "signoff/replica_subtractor.common.toml",
    "signoff/replica_subtractor.faults.toml",
    "signoff/replica_subtractor_fast.supply.toml",
]
design = "design_fast.json"

# The layout read, which an early power and IR reading points at a stage's DEF (-D layout=...)
[vars]
layout = "build/flow_fast/6_final.def"

# The speed grade lays out its own netlist: the standard RTL with its own reset values
[files]
synth = "build/flow_fast/1_synth/synth.v"
def = "${layout}"
gds = "build/flow_fast/6_final.gds"
