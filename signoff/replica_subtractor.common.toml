# Replica subtractor sign-off: macros, modes, scan, crossings and power, shared by every configuration

# Workload window for power and IR drop: full (the signed-off figure) or idle (-D window=idle)
[vars]
window = "full"

# SRAM macros, with the project's own models in place of the kit's
[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

# Modes, each at the configuration's core clock period, which its supply file gives from its outline
[[mode]]
name = "func"
sdc = ["constraints/replica_subtractor.func.sdc"]
vars = { CORE_PERIOD_PS = "${core_period_ps}" }

[[mode]]
name = "shift"
sdc = ["constraints/replica_subtractor.shift.sdc"]
vars = { CORE_PERIOD_PS = "${core_period_ps}" }

# Scan, added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into eight chains after the floorplan"

# Resets, each through its own two-flop synchroniser
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and reach only their reset_sync chains"

# Register port handshake between cfg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["port.request_level", "port.acknowledge_level"]
modes = ["func"]
reason = "four-phase request and acknowledge levels, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["port.address_level", "port.data_level", "port.write_level"]
to = ["port.access_address", "port.access_write_data", "port.access_write"]
modes = ["func"]
reason = "the configuration side holds address, data and direction from the edge that samples the request until one cfg_clk period after it falls, and the core takes them only in IDLE while it sees the request, which ends within five core cycles of the fall; a core reset keeps an acknowledged access out of IDLE until its request falls"

[[crossing]]
scheme = "qualified"
from = ["port.read_hold"]
to = ["port.cfg_rdata"]
modes = ["func"]
reason = "the core writes the read data in the cycle before it raises the acknowledge and not again before the next request, which the master raises after the acknowledge has fallen, and a core reset does not take an acknowledged access again; cfg_rdata takes the data once the synchronised acknowledge is seen"

# Workload window of the power and IR drop checks
[power]
workload = "test=workload +period_ns=${core_period_ns}"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
