# Replica subtractor sign-off: ECO 1, retire accounting

include = ["signoff/replica_subtractor.limits.toml", "signoff/replica_subtractor.common.toml"]
name = "replica_subtractor-eco1"
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/1_synth/synth.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

# The ECO starts from release 1.0's routed database, which make rebuilds exactly
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 changes only the retire logic of the segment intake and the block tracker, so the layout keeps release 1.0's ports, pins, outline, clock tree and placement"

# Bounds on the change, derived in the ECO's run record
# 42 cells carry the logic and up to ten buffers pad scan inputs for hold. Fillers, which signoff does not
# count, give way where the new cells stand.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 52

[[goal]]
figure = "cells_resized"
max = 30

[[goal]]
figure = "nets_rerouted"
max = 110
