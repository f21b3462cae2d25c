# Replica subtractor sign-off, ECO 2: the design faults of the shared list, on the ECO's patched copy of the RTL
# make eco-copy writes each patch of the shared list with its paths moved into build/eco/.

# SRAM access that skips its macro
[[fault]]
patch = "build/eco/faults/sram_stale_read.patch"
fails = "bench"

# Read data taken without a read just before
[[fault]]
patch = "build/eco/faults/framer_late_read.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/store_output_unread.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/accumulator_skipped_read.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/subtractor_late_fetch.patch"
fails = "bench"
