# Replica subtractor sign-off: macros, modes, scan, crossings and supply, shared by the release and its ECOs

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

# Modes
[[mode]]
name = "func"
sdc = ["constraints/replica_subtractor.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/replica_subtractor.shift.sdc"]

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
reason = "the master holds address, data and direction while the request is high; the core takes them once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["port.read_hold"]
to = ["port.cfg_rdata"]
modes = ["func"]
reason = "the core holds the read data while the acknowledge is high; cfg_rdata takes it once the synchronised acknowledge is seen"

# Supply bumps on M9 in a staggered grid of 40 um, VDD and VSS alternating
# Each bump is a 16 um pad, so it feeds every strap of its net under the pad, at three points along
# each. Straps of 2 um repeat every 7.2 um per net, VDD at x = 180.56 - 7.2k and VSS at 176.96 - 7.2k.
[power]
workload = "test=workload"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
sources.VDD = [["M9", 22.16, 19.0], ["M9", 22.16, 25.0], ["M9", 22.16, 31.0], ["M9", 14.96, 19.0], ["M9", 14.96, 25.0], ["M9", 14.96, 31.0], ["M9", 65.36, 19.0], ["M9", 65.36, 25.0], ["M9", 65.36, 31.0], ["M9", 58.16, 19.0], ["M9", 58.16, 25.0], ["M9", 58.16, 31.0], ["M9", 101.36, 19.0], ["M9", 101.36, 25.0], ["M9", 101.36, 31.0], ["M9", 94.16, 19.0], ["M9", 94.16, 25.0], ["M9", 94.16, 31.0], ["M9", 144.56, 19.0], ["M9", 144.56, 25.0], ["M9", 144.56, 31.0], ["M9", 137.36, 19.0], ["M9", 137.36, 25.0], ["M9", 137.36, 31.0], ["M9", 180.56, 19.0], ["M9", 180.56, 25.0], ["M9", 180.56, 31.0], ["M9", 173.36, 19.0], ["M9", 173.36, 25.0], ["M9", 173.36, 31.0], ["M9", 22.16, 99.0], ["M9", 22.16, 105.0], ["M9", 22.16, 111.0], ["M9", 14.96, 99.0], ["M9", 14.96, 105.0], ["M9", 14.96, 111.0], ["M9", 65.36, 99.0], ["M9", 65.36, 105.0], ["M9", 65.36, 111.0], ["M9", 58.16, 99.0], ["M9", 58.16, 105.0], ["M9", 58.16, 111.0], ["M9", 101.36, 99.0], ["M9", 101.36, 105.0], ["M9", 101.36, 111.0], ["M9", 94.16, 99.0], ["M9", 94.16, 105.0], ["M9", 94.16, 111.0], ["M9", 144.56, 99.0], ["M9", 144.56, 105.0], ["M9", 144.56, 111.0], ["M9", 137.36, 99.0], ["M9", 137.36, 105.0], ["M9", 137.36, 111.0], ["M9", 180.56, 99.0], ["M9", 180.56, 105.0], ["M9", 180.56, 111.0], ["M9", 173.36, 99.0], ["M9", 173.36, 105.0], ["M9", 173.36, 111.0], ["M9", 43.76, 59.0], ["M9", 43.76, 65.0], ["M9", 43.76, 71.0], ["M9", 36.56, 59.0], ["M9", 36.56, 65.0], ["M9", 36.56, 71.0], ["M9", 86.96, 59.0], ["M9", 86.96, 65.0], ["M9", 86.96, 71.0], ["M9", 79.76, 59.0], ["M9", 79.76, 65.0], ["M9", 79.76, 71.0], ["M9", 72.56, 59.0], ["M9", 72.56, 65.0], ["M9", 72.56, 71.0], ["M9", 122.96, 59.0], ["M9", 122.96, 65.0], ["M9", 122.96, 71.0], ["M9", 115.76, 59.0], ["M9", 115.76, 65.0], ["M9", 115.76, 71.0], ["M9", 166.16, 59.0], ["M9", 166.16, 65.0], ["M9", 166.16, 71.0], ["M9", 158.96, 59.0], ["M9", 158.96, 65.0], ["M9", 158.96, 71.0]]
sources.VSS = [["M9", 47.36, 19.0], ["M9", 47.36, 25.0], ["M9", 47.36, 31.0], ["M9", 40.16, 19.0], ["M9", 40.16, 25.0], ["M9", 40.16, 31.0], ["M9", 32.96, 19.0], ["M9", 32.96, 25.0], ["M9", 32.96, 31.0], ["M9", 83.36, 19.0], ["M9", 83.36, 25.0], ["M9", 83.36, 31.0], ["M9", 76.16, 19.0], ["M9", 76.16, 25.0], ["M9", 76.16, 31.0], ["M9", 126.56, 19.0], ["M9", 126.56, 25.0], ["M9", 126.56, 31.0], ["M9", 119.36, 19.0], ["M9", 119.36, 25.0], ["M9", 119.36, 31.0], ["M9", 112.16, 19.0], ["M9", 112.16, 25.0], ["M9", 112.16, 31.0], ["M9", 162.56, 19.0], ["M9", 162.56, 25.0], ["M9", 162.56, 31.0], ["M9", 155.36, 19.0], ["M9", 155.36, 25.0], ["M9", 155.36, 31.0], ["M9", 47.36, 99.0], ["M9", 47.36, 105.0], ["M9", 47.36, 111.0], ["M9", 40.16, 99.0], ["M9", 40.16, 105.0], ["M9", 40.16, 111.0], ["M9", 32.96, 99.0], ["M9", 32.96, 105.0], ["M9", 32.96, 111.0], ["M9", 83.36, 99.0], ["M9", 83.36, 105.0], ["M9", 83.36, 111.0], ["M9", 76.16, 99.0], ["M9", 76.16, 105.0], ["M9", 76.16, 111.0], ["M9", 126.56, 99.0], ["M9", 126.56, 105.0], ["M9", 126.56, 111.0], ["M9", 119.36, 99.0], ["M9", 119.36, 105.0], ["M9", 119.36, 111.0], ["M9", 112.16, 99.0], ["M9", 112.16, 105.0], ["M9", 112.16, 111.0], ["M9", 162.56, 99.0], ["M9", 162.56, 105.0], ["M9", 162.56, 111.0], ["M9", 155.36, 99.0], ["M9", 155.36, 105.0], ["M9", 155.36, 111.0], ["M9", 11.36, 59.0], ["M9", 11.36, 65.0], ["M9", 11.36, 71.0], ["M9", 4.16, 59.0], ["M9", 4.16, 65.0], ["M9", 4.16, 71.0], ["M9", 61.76, 59.0], ["M9", 61.76, 65.0], ["M9", 61.76, 71.0], ["M9", 54.56, 59.0], ["M9", 54.56, 65.0], ["M9", 54.56, 71.0], ["M9", 104.96, 59.0], ["M9", 104.96, 65.0], ["M9", 104.96, 71.0], ["M9", 97.76, 59.0], ["M9", 97.76, 65.0], ["M9", 97.76, 71.0], ["M9", 140.96, 59.0], ["M9", 140.96, 65.0], ["M9", 140.96, 71.0], ["M9", 133.76, 59.0], ["M9", 133.76, 65.0], ["M9", 133.76, 71.0], ["M9", 176.96, 59.0], ["M9", 176.96, 65.0], ["M9", 176.96, 71.0], ["M9", 169.76, 59.0], ["M9", 169.76, 65.0], ["M9", 169.76, 71.0]]
