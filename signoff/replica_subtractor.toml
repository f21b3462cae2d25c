# Replica subtractor sign-off

include = ["signoff/replica_subtractor.limits.toml", "signoff/replica_subtractor.common.toml"]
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

# SRAM access that skips its macro
[[fault]]
patch = "tests/cases/sram_stale_read.patch"
fails = "bench"

# Read data taken without a read just before
[[fault]]
patch = "tests/cases/framer_late_read.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/store_output_unread.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/accumulator_skipped_read.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/subtractor_late_fetch.patch"
fails = "bench"
