# Replica subtractor sign-off

include = ["signoff/replica_subtractor.limits.toml", "signoff/replica_subtractor.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth/synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"
