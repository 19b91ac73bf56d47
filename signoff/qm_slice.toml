include = "signoff/qm_slice.limits.toml"
design = "design.json"

# the routed layout; an early run takes the placed DEF,
# build/qm_slice/placed/qm_slice.def (make early-qm_slice)
[files]
synth = "build/qm_slice/synth/qm_slice.v"
def = "build/qm_slice/final/qm_slice.def"
gds = "build/qm_slice/final/qm_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/qm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_slice_shift.sdc"]

[[macro]]
name = "qm_bank"
lef = "build/qm_bank/views/qm_bank.lef"
gds = "build/qm_bank/final/qm_bank.gds"
lib = { slow = "build/qm_bank/views/qm_bank_slow.lib", typical = "build/qm_bank/views/qm_bank_typical.lib", fast = "build/qm_bank/views/qm_bank_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "u_bank0/scan_in*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched by location"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "outside resets, each released through its own reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "test_mode bypasses the reset synchronizers while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
to = ["u_core_regs.u_request_sync.stage"]
reason = "APB request, four-phase handshake into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.acknowledge"]
to = ["u_apb.u_acknowledge_sync.stage"]
reason = "core acknowledge, four-phase handshake into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.rst_n_sync"]
to = ["u_apb.u_core_reset_sync.stage"]
reason = "synchronized core reset, read by the APB block as a level through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_address", "u_apb.request_data"]
reason = "request fields, held by the APB side while the request is raised"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.acknowledge_error", "u_core_regs.acknowledge_data"]
reason = "acknowledge fields, held by the clk side while the acknowledge is raised"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test straps, constant while either clock runs in a mode"

# bumps 50 um apart on each rail, on the M9 straps of the grid, in five rows 25 um
# from the die edges; three points a bump span a 12 um pad along its strap
[power]
mode = "func"
sources.VDD = [
    ["M9", 35.54, 19.0], ["M9", 35.54, 25.0], ["M9", 35.54, 31.0], ["M9", 35.54, 69.0],
    ["M9", 35.54, 75.0], ["M9", 35.54, 81.0], ["M9", 35.54, 119.0], ["M9", 35.54, 125.0],
    ["M9", 35.54, 131.0], ["M9", 35.54, 169.0], ["M9", 35.54, 175.0], ["M9", 35.54, 181.0],
    ["M9", 35.54, 219.0], ["M9", 35.54, 225.0], ["M9", 35.54, 231.0], ["M9", 85.54, 19.0],
    ["M9", 85.54, 25.0], ["M9", 85.54, 31.0], ["M9", 85.54, 69.0], ["M9", 85.54, 75.0],
    ["M9", 85.54, 81.0], ["M9", 85.54, 119.0], ["M9", 85.54, 125.0], ["M9", 85.54, 131.0],
    ["M9", 85.54, 169.0], ["M9", 85.54, 175.0], ["M9", 85.54, 181.0], ["M9", 85.54, 219.0],
    ["M9", 85.54, 225.0], ["M9", 85.54, 231.0], ["M9", 135.54, 19.0], ["M9", 135.54, 25.0],
    ["M9", 135.54, 31.0], ["M9", 135.54, 69.0], ["M9", 135.54, 75.0], ["M9", 135.54, 81.0],
    ["M9", 135.54, 119.0], ["M9", 135.54, 125.0], ["M9", 135.54, 131.0], ["M9", 135.54, 169.0],
    ["M9", 135.54, 175.0], ["M9", 135.54, 181.0], ["M9", 135.54, 219.0], ["M9", 135.54, 225.0],
    ["M9", 135.54, 231.0], ["M9", 185.54, 19.0], ["M9", 185.54, 25.0], ["M9", 185.54, 31.0],
    ["M9", 185.54, 69.0], ["M9", 185.54, 75.0], ["M9", 185.54, 81.0], ["M9", 185.54, 119.0],
    ["M9", 185.54, 125.0], ["M9", 185.54, 131.0], ["M9", 185.54, 169.0], ["M9", 185.54, 175.0],
    ["M9", 185.54, 181.0], ["M9", 185.54, 219.0], ["M9", 185.54, 225.0], ["M9", 185.54, 231.0],
    ["M9", 235.54, 19.0], ["M9", 235.54, 25.0], ["M9", 235.54, 31.0], ["M9", 235.54, 69.0],
    ["M9", 235.54, 75.0], ["M9", 235.54, 81.0], ["M9", 235.54, 119.0], ["M9", 235.54, 125.0],
    ["M9", 235.54, 131.0], ["M9", 235.54, 169.0], ["M9", 235.54, 175.0], ["M9", 235.54, 181.0],
    ["M9", 235.54, 219.0], ["M9", 235.54, 225.0], ["M9", 235.54, 231.0], ["M9", 285.54, 19.0],
    ["M9", 285.54, 25.0], ["M9", 285.54, 31.0], ["M9", 285.54, 69.0], ["M9", 285.54, 75.0],
    ["M9", 285.54, 81.0], ["M9", 285.54, 119.0], ["M9", 285.54, 125.0], ["M9", 285.54, 131.0],
    ["M9", 285.54, 169.0], ["M9", 285.54, 175.0], ["M9", 285.54, 181.0], ["M9", 285.54, 219.0],
    ["M9", 285.54, 225.0], ["M9", 285.54, 231.0], ["M9", 335.54, 19.0], ["M9", 335.54, 25.0],
    ["M9", 335.54, 31.0], ["M9", 335.54, 69.0], ["M9", 335.54, 75.0], ["M9", 335.54, 81.0],
    ["M9", 335.54, 119.0], ["M9", 335.54, 125.0], ["M9", 335.54, 131.0], ["M9", 335.54, 169.0],
    ["M9", 335.54, 175.0], ["M9", 335.54, 181.0], ["M9", 335.54, 219.0], ["M9", 335.54, 225.0],
    ["M9", 335.54, 231.0], ["M9", 385.54, 19.0], ["M9", 385.54, 25.0], ["M9", 385.54, 31.0],
    ["M9", 385.54, 69.0], ["M9", 385.54, 75.0], ["M9", 385.54, 81.0], ["M9", 385.54, 119.0],
    ["M9", 385.54, 125.0], ["M9", 385.54, 131.0], ["M9", 385.54, 169.0], ["M9", 385.54, 175.0],
    ["M9", 385.54, 181.0], ["M9", 385.54, 219.0], ["M9", 385.54, 225.0], ["M9", 385.54, 231.0],
    ["M9", 435.54, 19.0], ["M9", 435.54, 25.0], ["M9", 435.54, 31.0], ["M9", 435.54, 69.0],
    ["M9", 435.54, 75.0], ["M9", 435.54, 81.0], ["M9", 435.54, 119.0], ["M9", 435.54, 125.0],
    ["M9", 435.54, 131.0], ["M9", 435.54, 169.0], ["M9", 435.54, 175.0], ["M9", 435.54, 181.0],
    ["M9", 435.54, 219.0], ["M9", 435.54, 225.0], ["M9", 435.54, 231.0], ["M9", 485.54, 19.0],
    ["M9", 485.54, 25.0], ["M9", 485.54, 31.0], ["M9", 485.54, 69.0], ["M9", 485.54, 75.0],
    ["M9", 485.54, 81.0], ["M9", 485.54, 119.0], ["M9", 485.54, 125.0], ["M9", 485.54, 131.0],
    ["M9", 485.54, 169.0], ["M9", 485.54, 175.0], ["M9", 485.54, 181.0], ["M9", 485.54, 219.0],
    ["M9", 485.54, 225.0], ["M9", 485.54, 231.0], ["M9", 535.54, 19.0], ["M9", 535.54, 25.0],
    ["M9", 535.54, 31.0], ["M9", 535.54, 69.0], ["M9", 535.54, 75.0], ["M9", 535.54, 81.0],
    ["M9", 535.54, 119.0], ["M9", 535.54, 125.0], ["M9", 535.54, 131.0], ["M9", 535.54, 169.0],
    ["M9", 535.54, 175.0], ["M9", 535.54, 181.0], ["M9", 535.54, 219.0], ["M9", 535.54, 225.0],
    ["M9", 535.54, 231.0],
]
sources.VSS = [
    ["M9", 10.54, 19.0], ["M9", 10.54, 25.0], ["M9", 10.54, 31.0], ["M9", 10.54, 69.0],
    ["M9", 10.54, 75.0], ["M9", 10.54, 81.0], ["M9", 10.54, 119.0], ["M9", 10.54, 125.0],
    ["M9", 10.54, 131.0], ["M9", 10.54, 169.0], ["M9", 10.54, 175.0], ["M9", 10.54, 181.0],
    ["M9", 10.54, 219.0], ["M9", 10.54, 225.0], ["M9", 10.54, 231.0], ["M9", 60.54, 19.0],
    ["M9", 60.54, 25.0], ["M9", 60.54, 31.0], ["M9", 60.54, 69.0], ["M9", 60.54, 75.0],
    ["M9", 60.54, 81.0], ["M9", 60.54, 119.0], ["M9", 60.54, 125.0], ["M9", 60.54, 131.0],
    ["M9", 60.54, 169.0], ["M9", 60.54, 175.0], ["M9", 60.54, 181.0], ["M9", 60.54, 219.0],
    ["M9", 60.54, 225.0], ["M9", 60.54, 231.0], ["M9", 110.54, 19.0], ["M9", 110.54, 25.0],
    ["M9", 110.54, 31.0], ["M9", 110.54, 69.0], ["M9", 110.54, 75.0], ["M9", 110.54, 81.0],
    ["M9", 110.54, 119.0], ["M9", 110.54, 125.0], ["M9", 110.54, 131.0], ["M9", 110.54, 169.0],
    ["M9", 110.54, 175.0], ["M9", 110.54, 181.0], ["M9", 110.54, 219.0], ["M9", 110.54, 225.0],
    ["M9", 110.54, 231.0], ["M9", 160.54, 19.0], ["M9", 160.54, 25.0], ["M9", 160.54, 31.0],
    ["M9", 160.54, 69.0], ["M9", 160.54, 75.0], ["M9", 160.54, 81.0], ["M9", 160.54, 119.0],
    ["M9", 160.54, 125.0], ["M9", 160.54, 131.0], ["M9", 160.54, 169.0], ["M9", 160.54, 175.0],
    ["M9", 160.54, 181.0], ["M9", 160.54, 219.0], ["M9", 160.54, 225.0], ["M9", 160.54, 231.0],
    ["M9", 210.54, 19.0], ["M9", 210.54, 25.0], ["M9", 210.54, 31.0], ["M9", 210.54, 69.0],
    ["M9", 210.54, 75.0], ["M9", 210.54, 81.0], ["M9", 210.54, 119.0], ["M9", 210.54, 125.0],
    ["M9", 210.54, 131.0], ["M9", 210.54, 169.0], ["M9", 210.54, 175.0], ["M9", 210.54, 181.0],
    ["M9", 210.54, 219.0], ["M9", 210.54, 225.0], ["M9", 210.54, 231.0], ["M9", 260.54, 19.0],
    ["M9", 260.54, 25.0], ["M9", 260.54, 31.0], ["M9", 260.54, 69.0], ["M9", 260.54, 75.0],
    ["M9", 260.54, 81.0], ["M9", 260.54, 119.0], ["M9", 260.54, 125.0], ["M9", 260.54, 131.0],
    ["M9", 260.54, 169.0], ["M9", 260.54, 175.0], ["M9", 260.54, 181.0], ["M9", 260.54, 219.0],
    ["M9", 260.54, 225.0], ["M9", 260.54, 231.0], ["M9", 310.54, 19.0], ["M9", 310.54, 25.0],
    ["M9", 310.54, 31.0], ["M9", 310.54, 69.0], ["M9", 310.54, 75.0], ["M9", 310.54, 81.0],
    ["M9", 310.54, 119.0], ["M9", 310.54, 125.0], ["M9", 310.54, 131.0], ["M9", 310.54, 169.0],
    ["M9", 310.54, 175.0], ["M9", 310.54, 181.0], ["M9", 310.54, 219.0], ["M9", 310.54, 225.0],
    ["M9", 310.54, 231.0], ["M9", 360.54, 19.0], ["M9", 360.54, 25.0], ["M9", 360.54, 31.0],
    ["M9", 360.54, 69.0], ["M9", 360.54, 75.0], ["M9", 360.54, 81.0], ["M9", 360.54, 119.0],
    ["M9", 360.54, 125.0], ["M9", 360.54, 131.0], ["M9", 360.54, 169.0], ["M9", 360.54, 175.0],
    ["M9", 360.54, 181.0], ["M9", 360.54, 219.0], ["M9", 360.54, 225.0], ["M9", 360.54, 231.0],
    ["M9", 410.54, 19.0], ["M9", 410.54, 25.0], ["M9", 410.54, 31.0], ["M9", 410.54, 69.0],
    ["M9", 410.54, 75.0], ["M9", 410.54, 81.0], ["M9", 410.54, 119.0], ["M9", 410.54, 125.0],
    ["M9", 410.54, 131.0], ["M9", 410.54, 169.0], ["M9", 410.54, 175.0], ["M9", 410.54, 181.0],
    ["M9", 410.54, 219.0], ["M9", 410.54, 225.0], ["M9", 410.54, 231.0], ["M9", 460.54, 19.0],
    ["M9", 460.54, 25.0], ["M9", 460.54, 31.0], ["M9", 460.54, 69.0], ["M9", 460.54, 75.0],
    ["M9", 460.54, 81.0], ["M9", 460.54, 119.0], ["M9", 460.54, 125.0], ["M9", 460.54, 131.0],
    ["M9", 460.54, 169.0], ["M9", 460.54, 175.0], ["M9", 460.54, 181.0], ["M9", 460.54, 219.0],
    ["M9", 460.54, 225.0], ["M9", 460.54, 231.0], ["M9", 510.54, 19.0], ["M9", 510.54, 25.0],
    ["M9", 510.54, 31.0], ["M9", 510.54, 69.0], ["M9", 510.54, 75.0], ["M9", 510.54, 81.0],
    ["M9", 510.54, 119.0], ["M9", 510.54, 125.0], ["M9", 510.54, 131.0], ["M9", 510.54, 169.0],
    ["M9", 510.54, 175.0], ["M9", 510.54, 181.0], ["M9", 510.54, 219.0], ["M9", 510.54, 225.0],
    ["M9", 510.54, 231.0], ["M9", 560.54, 19.0], ["M9", 560.54, 25.0], ["M9", 560.54, 31.0],
    ["M9", 560.54, 69.0], ["M9", 560.54, 75.0], ["M9", 560.54, 81.0], ["M9", 560.54, 119.0],
    ["M9", 560.54, 125.0], ["M9", 560.54, 131.0], ["M9", 560.54, 169.0], ["M9", 560.54, 175.0],
    ["M9", 560.54, 181.0], ["M9", 560.54, 219.0], ["M9", 560.54, 225.0], ["M9", 560.54, 231.0],
]
