include = "signoff/qm_slice.limits.toml"
design = "designs/qm_slice_eco.json"

# the routed top as signed off, with its GDS merged again over the changed banks
[files]
synth = "build/qm_slice/synth/qm_slice.v"
def = "build/qm_slice_eco/final/qm_slice.def"
gds = "build/qm_slice_eco/final/qm_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/qm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_slice_shift.sdc"]

[[macro]]
name = "qm_bank"
lef = "build/qm_bank_eco/views/qm_bank.lef"
gds = "build/qm_bank_eco/final/qm_bank.gds"
lib = { slow = "build/qm_bank_eco/views/qm_bank_slow.lib", typical = "build/qm_bank_eco/views/qm_bank_typical.lib", fast = "build/qm_bank_eco/views/qm_bank_fast.lib" }
report = "build/signoff/qm_bank_eco/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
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

# the late change leaves the top's own netlist, clock tree and ports as they
# are; its layout is the signed-off one, so the frozen netlist is compared
[frozen]
start = "build/qm_slice/final/qm_slice.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the late change is inside the banks, whose outline and pins are unchanged, so the top is only timed and checked again"

# bumps 16 um wide, 50 um apart on each rail in both directions, in five rows
# 25 um from the die edges; each bump covers its rail's two M9 straps and is
# given as points on both of them, 6 um apart along the strap. The list is
# printed by scripts/bump_sources.py.
[power]
mode = "func"
sources.VDD = [
    ["M9", 30.74, 19.0], ["M9", 30.74, 25.0], ["M9", 30.74, 31.0], ["M9", 37.14, 19.0],
    ["M9", 37.14, 25.0], ["M9", 37.14, 31.0], ["M9", 30.74, 69.0], ["M9", 30.74, 75.0],
    ["M9", 30.74, 81.0], ["M9", 37.14, 69.0], ["M9", 37.14, 75.0], ["M9", 37.14, 81.0],
    ["M9", 30.74, 119.0], ["M9", 30.74, 125.0], ["M9", 30.74, 131.0], ["M9", 37.14, 119.0],
    ["M9", 37.14, 125.0], ["M9", 37.14, 131.0], ["M9", 30.74, 169.0], ["M9", 30.74, 175.0],
    ["M9", 30.74, 181.0], ["M9", 37.14, 169.0], ["M9", 37.14, 175.0], ["M9", 37.14, 181.0],
    ["M9", 30.74, 219.0], ["M9", 30.74, 225.0], ["M9", 30.74, 231.0], ["M9", 37.14, 219.0],
    ["M9", 37.14, 225.0], ["M9", 37.14, 231.0], ["M9", 80.74, 19.0], ["M9", 80.74, 25.0],
    ["M9", 80.74, 31.0], ["M9", 87.14, 19.0], ["M9", 87.14, 25.0], ["M9", 87.14, 31.0],
    ["M9", 80.74, 69.0], ["M9", 80.74, 75.0], ["M9", 80.74, 81.0], ["M9", 87.14, 69.0],
    ["M9", 87.14, 75.0], ["M9", 87.14, 81.0], ["M9", 80.74, 119.0], ["M9", 80.74, 125.0],
    ["M9", 80.74, 131.0], ["M9", 87.14, 119.0], ["M9", 87.14, 125.0], ["M9", 87.14, 131.0],
    ["M9", 80.74, 169.0], ["M9", 80.74, 175.0], ["M9", 80.74, 181.0], ["M9", 87.14, 169.0],
    ["M9", 87.14, 175.0], ["M9", 87.14, 181.0], ["M9", 80.74, 219.0], ["M9", 80.74, 225.0],
    ["M9", 80.74, 231.0], ["M9", 87.14, 219.0], ["M9", 87.14, 225.0], ["M9", 87.14, 231.0],
    ["M9", 130.74, 19.0], ["M9", 130.74, 25.0], ["M9", 130.74, 31.0], ["M9", 137.14, 19.0],
    ["M9", 137.14, 25.0], ["M9", 137.14, 31.0], ["M9", 130.74, 69.0], ["M9", 130.74, 75.0],
    ["M9", 130.74, 81.0], ["M9", 137.14, 69.0], ["M9", 137.14, 75.0], ["M9", 137.14, 81.0],
    ["M9", 130.74, 119.0], ["M9", 130.74, 125.0], ["M9", 130.74, 131.0], ["M9", 137.14, 119.0],
    ["M9", 137.14, 125.0], ["M9", 137.14, 131.0], ["M9", 130.74, 169.0], ["M9", 130.74, 175.0],
    ["M9", 130.74, 181.0], ["M9", 137.14, 169.0], ["M9", 137.14, 175.0], ["M9", 137.14, 181.0],
    ["M9", 130.74, 219.0], ["M9", 130.74, 225.0], ["M9", 130.74, 231.0], ["M9", 137.14, 219.0],
    ["M9", 137.14, 225.0], ["M9", 137.14, 231.0], ["M9", 180.74, 19.0], ["M9", 180.74, 25.0],
    ["M9", 180.74, 31.0], ["M9", 187.14, 19.0], ["M9", 187.14, 25.0], ["M9", 187.14, 31.0],
    ["M9", 180.74, 69.0], ["M9", 180.74, 75.0], ["M9", 180.74, 81.0], ["M9", 187.14, 69.0],
    ["M9", 187.14, 75.0], ["M9", 187.14, 81.0], ["M9", 180.74, 119.0], ["M9", 180.74, 125.0],
    ["M9", 180.74, 131.0], ["M9", 187.14, 119.0], ["M9", 187.14, 125.0], ["M9", 187.14, 131.0],
    ["M9", 180.74, 169.0], ["M9", 180.74, 175.0], ["M9", 180.74, 181.0], ["M9", 187.14, 169.0],
    ["M9", 187.14, 175.0], ["M9", 187.14, 181.0], ["M9", 180.74, 219.0], ["M9", 180.74, 225.0],
    ["M9", 180.74, 231.0], ["M9", 187.14, 219.0], ["M9", 187.14, 225.0], ["M9", 187.14, 231.0],
    ["M9", 230.74, 19.0], ["M9", 230.74, 25.0], ["M9", 230.74, 31.0], ["M9", 237.14, 19.0],
    ["M9", 237.14, 25.0], ["M9", 237.14, 31.0], ["M9", 230.74, 69.0], ["M9", 230.74, 75.0],
    ["M9", 230.74, 81.0], ["M9", 237.14, 69.0], ["M9", 237.14, 75.0], ["M9", 237.14, 81.0],
    ["M9", 230.74, 119.0], ["M9", 230.74, 125.0], ["M9", 230.74, 131.0], ["M9", 237.14, 119.0],
    ["M9", 237.14, 125.0], ["M9", 237.14, 131.0], ["M9", 230.74, 169.0], ["M9", 230.74, 175.0],
    ["M9", 230.74, 181.0], ["M9", 237.14, 169.0], ["M9", 237.14, 175.0], ["M9", 237.14, 181.0],
    ["M9", 230.74, 219.0], ["M9", 230.74, 225.0], ["M9", 230.74, 231.0], ["M9", 237.14, 219.0],
    ["M9", 237.14, 225.0], ["M9", 237.14, 231.0], ["M9", 280.74, 19.0], ["M9", 280.74, 25.0],
    ["M9", 280.74, 31.0], ["M9", 287.14, 19.0], ["M9", 287.14, 25.0], ["M9", 287.14, 31.0],
    ["M9", 280.74, 69.0], ["M9", 280.74, 75.0], ["M9", 280.74, 81.0], ["M9", 287.14, 69.0],
    ["M9", 287.14, 75.0], ["M9", 287.14, 81.0], ["M9", 280.74, 119.0], ["M9", 280.74, 125.0],
    ["M9", 280.74, 131.0], ["M9", 287.14, 119.0], ["M9", 287.14, 125.0], ["M9", 287.14, 131.0],
    ["M9", 280.74, 169.0], ["M9", 280.74, 175.0], ["M9", 280.74, 181.0], ["M9", 287.14, 169.0],
    ["M9", 287.14, 175.0], ["M9", 287.14, 181.0], ["M9", 280.74, 219.0], ["M9", 280.74, 225.0],
    ["M9", 280.74, 231.0], ["M9", 287.14, 219.0], ["M9", 287.14, 225.0], ["M9", 287.14, 231.0],
    ["M9", 330.74, 19.0], ["M9", 330.74, 25.0], ["M9", 330.74, 31.0], ["M9", 337.14, 19.0],
    ["M9", 337.14, 25.0], ["M9", 337.14, 31.0], ["M9", 330.74, 69.0], ["M9", 330.74, 75.0],
    ["M9", 330.74, 81.0], ["M9", 337.14, 69.0], ["M9", 337.14, 75.0], ["M9", 337.14, 81.0],
    ["M9", 330.74, 119.0], ["M9", 330.74, 125.0], ["M9", 330.74, 131.0], ["M9", 337.14, 119.0],
    ["M9", 337.14, 125.0], ["M9", 337.14, 131.0], ["M9", 330.74, 169.0], ["M9", 330.74, 175.0],
    ["M9", 330.74, 181.0], ["M9", 337.14, 169.0], ["M9", 337.14, 175.0], ["M9", 337.14, 181.0],
    ["M9", 330.74, 219.0], ["M9", 330.74, 225.0], ["M9", 330.74, 231.0], ["M9", 337.14, 219.0],
    ["M9", 337.14, 225.0], ["M9", 337.14, 231.0], ["M9", 380.74, 19.0], ["M9", 380.74, 25.0],
    ["M9", 380.74, 31.0], ["M9", 387.14, 19.0], ["M9", 387.14, 25.0], ["M9", 387.14, 31.0],
    ["M9", 380.74, 69.0], ["M9", 380.74, 75.0], ["M9", 380.74, 81.0], ["M9", 387.14, 69.0],
    ["M9", 387.14, 75.0], ["M9", 387.14, 81.0], ["M9", 380.74, 119.0], ["M9", 380.74, 125.0],
    ["M9", 380.74, 131.0], ["M9", 387.14, 119.0], ["M9", 387.14, 125.0], ["M9", 387.14, 131.0],
    ["M9", 380.74, 169.0], ["M9", 380.74, 175.0], ["M9", 380.74, 181.0], ["M9", 387.14, 169.0],
    ["M9", 387.14, 175.0], ["M9", 387.14, 181.0], ["M9", 380.74, 219.0], ["M9", 380.74, 225.0],
    ["M9", 380.74, 231.0], ["M9", 387.14, 219.0], ["M9", 387.14, 225.0], ["M9", 387.14, 231.0],
    ["M9", 430.74, 19.0], ["M9", 430.74, 25.0], ["M9", 430.74, 31.0], ["M9", 437.14, 19.0],
    ["M9", 437.14, 25.0], ["M9", 437.14, 31.0], ["M9", 430.74, 69.0], ["M9", 430.74, 75.0],
    ["M9", 430.74, 81.0], ["M9", 437.14, 69.0], ["M9", 437.14, 75.0], ["M9", 437.14, 81.0],
    ["M9", 430.74, 119.0], ["M9", 430.74, 125.0], ["M9", 430.74, 131.0], ["M9", 437.14, 119.0],
    ["M9", 437.14, 125.0], ["M9", 437.14, 131.0], ["M9", 430.74, 169.0], ["M9", 430.74, 175.0],
    ["M9", 430.74, 181.0], ["M9", 437.14, 169.0], ["M9", 437.14, 175.0], ["M9", 437.14, 181.0],
    ["M9", 430.74, 219.0], ["M9", 430.74, 225.0], ["M9", 430.74, 231.0], ["M9", 437.14, 219.0],
    ["M9", 437.14, 225.0], ["M9", 437.14, 231.0], ["M9", 480.74, 19.0], ["M9", 480.74, 25.0],
    ["M9", 480.74, 31.0], ["M9", 487.14, 19.0], ["M9", 487.14, 25.0], ["M9", 487.14, 31.0],
    ["M9", 480.74, 69.0], ["M9", 480.74, 75.0], ["M9", 480.74, 81.0], ["M9", 487.14, 69.0],
    ["M9", 487.14, 75.0], ["M9", 487.14, 81.0], ["M9", 480.74, 119.0], ["M9", 480.74, 125.0],
    ["M9", 480.74, 131.0], ["M9", 487.14, 119.0], ["M9", 487.14, 125.0], ["M9", 487.14, 131.0],
    ["M9", 480.74, 169.0], ["M9", 480.74, 175.0], ["M9", 480.74, 181.0], ["M9", 487.14, 169.0],
    ["M9", 487.14, 175.0], ["M9", 487.14, 181.0], ["M9", 480.74, 219.0], ["M9", 480.74, 225.0],
    ["M9", 480.74, 231.0], ["M9", 487.14, 219.0], ["M9", 487.14, 225.0], ["M9", 487.14, 231.0],
    ["M9", 530.74, 19.0], ["M9", 530.74, 25.0], ["M9", 530.74, 31.0], ["M9", 537.14, 19.0],
    ["M9", 537.14, 25.0], ["M9", 537.14, 31.0], ["M9", 530.74, 69.0], ["M9", 530.74, 75.0],
    ["M9", 530.74, 81.0], ["M9", 537.14, 69.0], ["M9", 537.14, 75.0], ["M9", 537.14, 81.0],
    ["M9", 530.74, 119.0], ["M9", 530.74, 125.0], ["M9", 530.74, 131.0], ["M9", 537.14, 119.0],
    ["M9", 537.14, 125.0], ["M9", 537.14, 131.0], ["M9", 530.74, 169.0], ["M9", 530.74, 175.0],
    ["M9", 530.74, 181.0], ["M9", 537.14, 169.0], ["M9", 537.14, 175.0], ["M9", 537.14, 181.0],
    ["M9", 530.74, 219.0], ["M9", 530.74, 225.0], ["M9", 530.74, 231.0], ["M9", 537.14, 219.0],
    ["M9", 537.14, 225.0], ["M9", 537.14, 231.0],
]
sources.VSS = [
    ["M9", 5.74, 19.0], ["M9", 5.74, 25.0], ["M9", 5.74, 31.0], ["M9", 12.14, 19.0],
    ["M9", 12.14, 25.0], ["M9", 12.14, 31.0], ["M9", 5.74, 69.0], ["M9", 5.74, 75.0],
    ["M9", 5.74, 81.0], ["M9", 12.14, 69.0], ["M9", 12.14, 75.0], ["M9", 12.14, 81.0],
    ["M9", 5.74, 119.0], ["M9", 5.74, 125.0], ["M9", 5.74, 131.0], ["M9", 12.14, 119.0],
    ["M9", 12.14, 125.0], ["M9", 12.14, 131.0], ["M9", 5.74, 169.0], ["M9", 5.74, 175.0],
    ["M9", 5.74, 181.0], ["M9", 12.14, 169.0], ["M9", 12.14, 175.0], ["M9", 12.14, 181.0],
    ["M9", 5.74, 219.0], ["M9", 5.74, 225.0], ["M9", 5.74, 231.0], ["M9", 12.14, 219.0],
    ["M9", 12.14, 225.0], ["M9", 12.14, 231.0], ["M9", 55.74, 19.0], ["M9", 55.74, 25.0],
    ["M9", 55.74, 31.0], ["M9", 62.14, 19.0], ["M9", 62.14, 25.0], ["M9", 62.14, 31.0],
    ["M9", 55.74, 69.0], ["M9", 55.74, 75.0], ["M9", 55.74, 81.0], ["M9", 62.14, 69.0],
    ["M9", 62.14, 75.0], ["M9", 62.14, 81.0], ["M9", 55.74, 119.0], ["M9", 55.74, 125.0],
    ["M9", 55.74, 131.0], ["M9", 62.14, 119.0], ["M9", 62.14, 125.0], ["M9", 62.14, 131.0],
    ["M9", 55.74, 169.0], ["M9", 55.74, 175.0], ["M9", 55.74, 181.0], ["M9", 62.14, 169.0],
    ["M9", 62.14, 175.0], ["M9", 62.14, 181.0], ["M9", 55.74, 219.0], ["M9", 55.74, 225.0],
    ["M9", 55.74, 231.0], ["M9", 62.14, 219.0], ["M9", 62.14, 225.0], ["M9", 62.14, 231.0],
    ["M9", 105.74, 19.0], ["M9", 105.74, 25.0], ["M9", 105.74, 31.0], ["M9", 112.14, 19.0],
    ["M9", 112.14, 25.0], ["M9", 112.14, 31.0], ["M9", 105.74, 69.0], ["M9", 105.74, 75.0],
    ["M9", 105.74, 81.0], ["M9", 112.14, 69.0], ["M9", 112.14, 75.0], ["M9", 112.14, 81.0],
    ["M9", 105.74, 119.0], ["M9", 105.74, 125.0], ["M9", 105.74, 131.0], ["M9", 112.14, 119.0],
    ["M9", 112.14, 125.0], ["M9", 112.14, 131.0], ["M9", 105.74, 169.0], ["M9", 105.74, 175.0],
    ["M9", 105.74, 181.0], ["M9", 112.14, 169.0], ["M9", 112.14, 175.0], ["M9", 112.14, 181.0],
    ["M9", 105.74, 219.0], ["M9", 105.74, 225.0], ["M9", 105.74, 231.0], ["M9", 112.14, 219.0],
    ["M9", 112.14, 225.0], ["M9", 112.14, 231.0], ["M9", 155.74, 19.0], ["M9", 155.74, 25.0],
    ["M9", 155.74, 31.0], ["M9", 162.14, 19.0], ["M9", 162.14, 25.0], ["M9", 162.14, 31.0],
    ["M9", 155.74, 69.0], ["M9", 155.74, 75.0], ["M9", 155.74, 81.0], ["M9", 162.14, 69.0],
    ["M9", 162.14, 75.0], ["M9", 162.14, 81.0], ["M9", 155.74, 119.0], ["M9", 155.74, 125.0],
    ["M9", 155.74, 131.0], ["M9", 162.14, 119.0], ["M9", 162.14, 125.0], ["M9", 162.14, 131.0],
    ["M9", 155.74, 169.0], ["M9", 155.74, 175.0], ["M9", 155.74, 181.0], ["M9", 162.14, 169.0],
    ["M9", 162.14, 175.0], ["M9", 162.14, 181.0], ["M9", 155.74, 219.0], ["M9", 155.74, 225.0],
    ["M9", 155.74, 231.0], ["M9", 162.14, 219.0], ["M9", 162.14, 225.0], ["M9", 162.14, 231.0],
    ["M9", 205.74, 19.0], ["M9", 205.74, 25.0], ["M9", 205.74, 31.0], ["M9", 212.14, 19.0],
    ["M9", 212.14, 25.0], ["M9", 212.14, 31.0], ["M9", 205.74, 69.0], ["M9", 205.74, 75.0],
    ["M9", 205.74, 81.0], ["M9", 212.14, 69.0], ["M9", 212.14, 75.0], ["M9", 212.14, 81.0],
    ["M9", 205.74, 119.0], ["M9", 205.74, 125.0], ["M9", 205.74, 131.0], ["M9", 212.14, 119.0],
    ["M9", 212.14, 125.0], ["M9", 212.14, 131.0], ["M9", 205.74, 169.0], ["M9", 205.74, 175.0],
    ["M9", 205.74, 181.0], ["M9", 212.14, 169.0], ["M9", 212.14, 175.0], ["M9", 212.14, 181.0],
    ["M9", 205.74, 219.0], ["M9", 205.74, 225.0], ["M9", 205.74, 231.0], ["M9", 212.14, 219.0],
    ["M9", 212.14, 225.0], ["M9", 212.14, 231.0], ["M9", 255.74, 19.0], ["M9", 255.74, 25.0],
    ["M9", 255.74, 31.0], ["M9", 262.14, 19.0], ["M9", 262.14, 25.0], ["M9", 262.14, 31.0],
    ["M9", 255.74, 69.0], ["M9", 255.74, 75.0], ["M9", 255.74, 81.0], ["M9", 262.14, 69.0],
    ["M9", 262.14, 75.0], ["M9", 262.14, 81.0], ["M9", 255.74, 119.0], ["M9", 255.74, 125.0],
    ["M9", 255.74, 131.0], ["M9", 262.14, 119.0], ["M9", 262.14, 125.0], ["M9", 262.14, 131.0],
    ["M9", 255.74, 169.0], ["M9", 255.74, 175.0], ["M9", 255.74, 181.0], ["M9", 262.14, 169.0],
    ["M9", 262.14, 175.0], ["M9", 262.14, 181.0], ["M9", 255.74, 219.0], ["M9", 255.74, 225.0],
    ["M9", 255.74, 231.0], ["M9", 262.14, 219.0], ["M9", 262.14, 225.0], ["M9", 262.14, 231.0],
    ["M9", 305.74, 19.0], ["M9", 305.74, 25.0], ["M9", 305.74, 31.0], ["M9", 312.14, 19.0],
    ["M9", 312.14, 25.0], ["M9", 312.14, 31.0], ["M9", 305.74, 69.0], ["M9", 305.74, 75.0],
    ["M9", 305.74, 81.0], ["M9", 312.14, 69.0], ["M9", 312.14, 75.0], ["M9", 312.14, 81.0],
    ["M9", 305.74, 119.0], ["M9", 305.74, 125.0], ["M9", 305.74, 131.0], ["M9", 312.14, 119.0],
    ["M9", 312.14, 125.0], ["M9", 312.14, 131.0], ["M9", 305.74, 169.0], ["M9", 305.74, 175.0],
    ["M9", 305.74, 181.0], ["M9", 312.14, 169.0], ["M9", 312.14, 175.0], ["M9", 312.14, 181.0],
    ["M9", 305.74, 219.0], ["M9", 305.74, 225.0], ["M9", 305.74, 231.0], ["M9", 312.14, 219.0],
    ["M9", 312.14, 225.0], ["M9", 312.14, 231.0], ["M9", 355.74, 19.0], ["M9", 355.74, 25.0],
    ["M9", 355.74, 31.0], ["M9", 362.14, 19.0], ["M9", 362.14, 25.0], ["M9", 362.14, 31.0],
    ["M9", 355.74, 69.0], ["M9", 355.74, 75.0], ["M9", 355.74, 81.0], ["M9", 362.14, 69.0],
    ["M9", 362.14, 75.0], ["M9", 362.14, 81.0], ["M9", 355.74, 119.0], ["M9", 355.74, 125.0],
    ["M9", 355.74, 131.0], ["M9", 362.14, 119.0], ["M9", 362.14, 125.0], ["M9", 362.14, 131.0],
    ["M9", 355.74, 169.0], ["M9", 355.74, 175.0], ["M9", 355.74, 181.0], ["M9", 362.14, 169.0],
    ["M9", 362.14, 175.0], ["M9", 362.14, 181.0], ["M9", 355.74, 219.0], ["M9", 355.74, 225.0],
    ["M9", 355.74, 231.0], ["M9", 362.14, 219.0], ["M9", 362.14, 225.0], ["M9", 362.14, 231.0],
    ["M9", 405.74, 19.0], ["M9", 405.74, 25.0], ["M9", 405.74, 31.0], ["M9", 412.14, 19.0],
    ["M9", 412.14, 25.0], ["M9", 412.14, 31.0], ["M9", 405.74, 69.0], ["M9", 405.74, 75.0],
    ["M9", 405.74, 81.0], ["M9", 412.14, 69.0], ["M9", 412.14, 75.0], ["M9", 412.14, 81.0],
    ["M9", 405.74, 119.0], ["M9", 405.74, 125.0], ["M9", 405.74, 131.0], ["M9", 412.14, 119.0],
    ["M9", 412.14, 125.0], ["M9", 412.14, 131.0], ["M9", 405.74, 169.0], ["M9", 405.74, 175.0],
    ["M9", 405.74, 181.0], ["M9", 412.14, 169.0], ["M9", 412.14, 175.0], ["M9", 412.14, 181.0],
    ["M9", 405.74, 219.0], ["M9", 405.74, 225.0], ["M9", 405.74, 231.0], ["M9", 412.14, 219.0],
    ["M9", 412.14, 225.0], ["M9", 412.14, 231.0], ["M9", 455.74, 19.0], ["M9", 455.74, 25.0],
    ["M9", 455.74, 31.0], ["M9", 462.14, 19.0], ["M9", 462.14, 25.0], ["M9", 462.14, 31.0],
    ["M9", 455.74, 69.0], ["M9", 455.74, 75.0], ["M9", 455.74, 81.0], ["M9", 462.14, 69.0],
    ["M9", 462.14, 75.0], ["M9", 462.14, 81.0], ["M9", 455.74, 119.0], ["M9", 455.74, 125.0],
    ["M9", 455.74, 131.0], ["M9", 462.14, 119.0], ["M9", 462.14, 125.0], ["M9", 462.14, 131.0],
    ["M9", 455.74, 169.0], ["M9", 455.74, 175.0], ["M9", 455.74, 181.0], ["M9", 462.14, 169.0],
    ["M9", 462.14, 175.0], ["M9", 462.14, 181.0], ["M9", 455.74, 219.0], ["M9", 455.74, 225.0],
    ["M9", 455.74, 231.0], ["M9", 462.14, 219.0], ["M9", 462.14, 225.0], ["M9", 462.14, 231.0],
    ["M9", 505.74, 19.0], ["M9", 505.74, 25.0], ["M9", 505.74, 31.0], ["M9", 512.14, 19.0],
    ["M9", 512.14, 25.0], ["M9", 512.14, 31.0], ["M9", 505.74, 69.0], ["M9", 505.74, 75.0],
    ["M9", 505.74, 81.0], ["M9", 512.14, 69.0], ["M9", 512.14, 75.0], ["M9", 512.14, 81.0],
    ["M9", 505.74, 119.0], ["M9", 505.74, 125.0], ["M9", 505.74, 131.0], ["M9", 512.14, 119.0],
    ["M9", 512.14, 125.0], ["M9", 512.14, 131.0], ["M9", 505.74, 169.0], ["M9", 505.74, 175.0],
    ["M9", 505.74, 181.0], ["M9", 512.14, 169.0], ["M9", 512.14, 175.0], ["M9", 512.14, 181.0],
    ["M9", 505.74, 219.0], ["M9", 505.74, 225.0], ["M9", 505.74, 231.0], ["M9", 512.14, 219.0],
    ["M9", 512.14, 225.0], ["M9", 512.14, 231.0], ["M9", 555.74, 19.0], ["M9", 555.74, 25.0],
    ["M9", 555.74, 31.0], ["M9", 562.14, 19.0], ["M9", 562.14, 25.0], ["M9", 562.14, 31.0],
    ["M9", 555.74, 69.0], ["M9", 555.74, 75.0], ["M9", 555.74, 81.0], ["M9", 562.14, 69.0],
    ["M9", 562.14, 75.0], ["M9", 562.14, 81.0], ["M9", 555.74, 119.0], ["M9", 555.74, 125.0],
    ["M9", 555.74, 131.0], ["M9", 562.14, 119.0], ["M9", 562.14, 125.0], ["M9", 562.14, 131.0],
    ["M9", 555.74, 169.0], ["M9", 555.74, 175.0], ["M9", 555.74, 181.0], ["M9", 562.14, 169.0],
    ["M9", 562.14, 175.0], ["M9", 562.14, 181.0], ["M9", 555.74, 219.0], ["M9", 555.74, 225.0],
    ["M9", 555.74, 231.0], ["M9", 562.14, 219.0], ["M9", 562.14, 225.0], ["M9", 562.14, 231.0],
]
