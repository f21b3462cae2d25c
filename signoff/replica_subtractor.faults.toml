# Replica subtractor sign-off: design faults that the bench must catch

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
