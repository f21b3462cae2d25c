# Replica subtractor sign-off

include = [
    "signoff/replica_subtractor.limits.toml",
    "signoff/replica_subtractor.common.toml",
    "signoff/replica_subtractor.faults.toml",
    "signoff/replica_subtractor.supply.toml",
]
design = "design.json"

[files]
synth = "build/flow/1_synth/synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Release 2.0's full-load power at SS: the specification's 54.0 mW of cells and SRAM views plus the
# limits' fixed 3 mW for each of the ten SRAMs
[[goal]]
figure = "power_mw"
max = 84.0
