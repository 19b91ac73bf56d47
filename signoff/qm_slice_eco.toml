include = "signoff/qm_slice.limits.toml"
design = "designs/qm_slice_eco.json"

# the routed top as signed off, with its GDS merged again over the changed banks
[files]
synth = "build/qm_slice/synth/qm_slice.v"
def = "build/qm_slice/final/qm_slice.def"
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

# the late change leaves the top's own cells, wires and pins as they are
[frozen]
start = "build/qm_slice/final/qm_slice.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the late change is inside the banks, whose outline and pins are unchanged, so the top is only timed and checked again"

# bumps 16 um wide, 50 um apart on each rail in both directions, in five rows
# 25 um from the die edges; each bump covers its rail's four M9 straps and is
# given as points on each of them, 6 um apart along the strap. The list is
# printed by scripts/bump_sources.py.
[power]
mode = "func"
sources.VDD = [
    ["M9", 31.74, 19.0], ["M9", 31.74, 25.0], ["M9", 31.74, 31.0], ["M9", 34.94, 19.0],
    ["M9", 34.94, 25.0], ["M9", 34.94, 31.0], ["M9", 38.14, 19.0], ["M9", 38.14, 25.0],
    ["M9", 38.14, 31.0], ["M9", 41.34, 19.0], ["M9", 41.34, 25.0], ["M9", 41.34, 31.0],
    ["M9", 31.74, 69.0], ["M9", 31.74, 75.0], ["M9", 31.74, 81.0], ["M9", 34.94, 69.0],
    ["M9", 34.94, 75.0], ["M9", 34.94, 81.0], ["M9", 38.14, 69.0], ["M9", 38.14, 75.0],
    ["M9", 38.14, 81.0], ["M9", 41.34, 69.0], ["M9", 41.34, 75.0], ["M9", 41.34, 81.0],
    ["M9", 31.74, 119.0], ["M9", 31.74, 125.0], ["M9", 31.74, 131.0], ["M9", 34.94, 119.0],
    ["M9", 34.94, 125.0], ["M9", 34.94, 131.0], ["M9", 38.14, 119.0], ["M9", 38.14, 125.0],
    ["M9", 38.14, 131.0], ["M9", 41.34, 119.0], ["M9", 41.34, 125.0], ["M9", 41.34, 131.0],
    ["M9", 31.74, 169.0], ["M9", 31.74, 175.0], ["M9", 31.74, 181.0], ["M9", 34.94, 169.0],
    ["M9", 34.94, 175.0], ["M9", 34.94, 181.0], ["M9", 38.14, 169.0], ["M9", 38.14, 175.0],
    ["M9", 38.14, 181.0], ["M9", 41.34, 169.0], ["M9", 41.34, 175.0], ["M9", 41.34, 181.0],
    ["M9", 31.74, 219.0], ["M9", 31.74, 225.0], ["M9", 31.74, 231.0], ["M9", 34.94, 219.0],
    ["M9", 34.94, 225.0], ["M9", 34.94, 231.0], ["M9", 38.14, 219.0], ["M9", 38.14, 225.0],
    ["M9", 38.14, 231.0], ["M9", 41.34, 219.0], ["M9", 41.34, 225.0], ["M9", 41.34, 231.0],
    ["M9", 81.74, 19.0], ["M9", 81.74, 25.0], ["M9", 81.74, 31.0], ["M9", 84.94, 19.0],
    ["M9", 84.94, 25.0], ["M9", 84.94, 31.0], ["M9", 88.14, 19.0], ["M9", 88.14, 25.0],
    ["M9", 88.14, 31.0], ["M9", 91.34, 19.0], ["M9", 91.34, 25.0], ["M9", 91.34, 31.0],
    ["M9", 81.74, 69.0], ["M9", 81.74, 75.0], ["M9", 81.74, 81.0], ["M9", 84.94, 69.0],
    ["M9", 84.94, 75.0], ["M9", 84.94, 81.0], ["M9", 88.14, 69.0], ["M9", 88.14, 75.0],
    ["M9", 88.14, 81.0], ["M9", 91.34, 69.0], ["M9", 91.34, 75.0], ["M9", 91.34, 81.0],
    ["M9", 81.74, 119.0], ["M9", 81.74, 125.0], ["M9", 81.74, 131.0], ["M9", 84.94, 119.0],
    ["M9", 84.94, 125.0], ["M9", 84.94, 131.0], ["M9", 88.14, 119.0], ["M9", 88.14, 125.0],
    ["M9", 88.14, 131.0], ["M9", 91.34, 119.0], ["M9", 91.34, 125.0], ["M9", 91.34, 131.0],
    ["M9", 81.74, 169.0], ["M9", 81.74, 175.0], ["M9", 81.74, 181.0], ["M9", 84.94, 169.0],
    ["M9", 84.94, 175.0], ["M9", 84.94, 181.0], ["M9", 88.14, 169.0], ["M9", 88.14, 175.0],
    ["M9", 88.14, 181.0], ["M9", 91.34, 169.0], ["M9", 91.34, 175.0], ["M9", 91.34, 181.0],
    ["M9", 81.74, 219.0], ["M9", 81.74, 225.0], ["M9", 81.74, 231.0], ["M9", 84.94, 219.0],
    ["M9", 84.94, 225.0], ["M9", 84.94, 231.0], ["M9", 88.14, 219.0], ["M9", 88.14, 225.0],
    ["M9", 88.14, 231.0], ["M9", 91.34, 219.0], ["M9", 91.34, 225.0], ["M9", 91.34, 231.0],
    ["M9", 131.74, 19.0], ["M9", 131.74, 25.0], ["M9", 131.74, 31.0], ["M9", 134.94, 19.0],
    ["M9", 134.94, 25.0], ["M9", 134.94, 31.0], ["M9", 138.14, 19.0], ["M9", 138.14, 25.0],
    ["M9", 138.14, 31.0], ["M9", 141.34, 19.0], ["M9", 141.34, 25.0], ["M9", 141.34, 31.0],
    ["M9", 131.74, 69.0], ["M9", 131.74, 75.0], ["M9", 131.74, 81.0], ["M9", 134.94, 69.0],
    ["M9", 134.94, 75.0], ["M9", 134.94, 81.0], ["M9", 138.14, 69.0], ["M9", 138.14, 75.0],
    ["M9", 138.14, 81.0], ["M9", 141.34, 69.0], ["M9", 141.34, 75.0], ["M9", 141.34, 81.0],
    ["M9", 131.74, 119.0], ["M9", 131.74, 125.0], ["M9", 131.74, 131.0], ["M9", 134.94, 119.0],
    ["M9", 134.94, 125.0], ["M9", 134.94, 131.0], ["M9", 138.14, 119.0], ["M9", 138.14, 125.0],
    ["M9", 138.14, 131.0], ["M9", 141.34, 119.0], ["M9", 141.34, 125.0], ["M9", 141.34, 131.0],
    ["M9", 131.74, 169.0], ["M9", 131.74, 175.0], ["M9", 131.74, 181.0], ["M9", 134.94, 169.0],
    ["M9", 134.94, 175.0], ["M9", 134.94, 181.0], ["M9", 138.14, 169.0], ["M9", 138.14, 175.0],
    ["M9", 138.14, 181.0], ["M9", 141.34, 169.0], ["M9", 141.34, 175.0], ["M9", 141.34, 181.0],
    ["M9", 131.74, 219.0], ["M9", 131.74, 225.0], ["M9", 131.74, 231.0], ["M9", 134.94, 219.0],
    ["M9", 134.94, 225.0], ["M9", 134.94, 231.0], ["M9", 138.14, 219.0], ["M9", 138.14, 225.0],
    ["M9", 138.14, 231.0], ["M9", 141.34, 219.0], ["M9", 141.34, 225.0], ["M9", 141.34, 231.0],
    ["M9", 181.74, 19.0], ["M9", 181.74, 25.0], ["M9", 181.74, 31.0], ["M9", 184.94, 19.0],
    ["M9", 184.94, 25.0], ["M9", 184.94, 31.0], ["M9", 188.14, 19.0], ["M9", 188.14, 25.0],
    ["M9", 188.14, 31.0], ["M9", 191.34, 19.0], ["M9", 191.34, 25.0], ["M9", 191.34, 31.0],
    ["M9", 181.74, 69.0], ["M9", 181.74, 75.0], ["M9", 181.74, 81.0], ["M9", 184.94, 69.0],
    ["M9", 184.94, 75.0], ["M9", 184.94, 81.0], ["M9", 188.14, 69.0], ["M9", 188.14, 75.0],
    ["M9", 188.14, 81.0], ["M9", 191.34, 69.0], ["M9", 191.34, 75.0], ["M9", 191.34, 81.0],
    ["M9", 181.74, 119.0], ["M9", 181.74, 125.0], ["M9", 181.74, 131.0], ["M9", 184.94, 119.0],
    ["M9", 184.94, 125.0], ["M9", 184.94, 131.0], ["M9", 188.14, 119.0], ["M9", 188.14, 125.0],
    ["M9", 188.14, 131.0], ["M9", 191.34, 119.0], ["M9", 191.34, 125.0], ["M9", 191.34, 131.0],
    ["M9", 181.74, 169.0], ["M9", 181.74, 175.0], ["M9", 181.74, 181.0], ["M9", 184.94, 169.0],
    ["M9", 184.94, 175.0], ["M9", 184.94, 181.0], ["M9", 188.14, 169.0], ["M9", 188.14, 175.0],
    ["M9", 188.14, 181.0], ["M9", 191.34, 169.0], ["M9", 191.34, 175.0], ["M9", 191.34, 181.0],
    ["M9", 181.74, 219.0], ["M9", 181.74, 225.0], ["M9", 181.74, 231.0], ["M9", 184.94, 219.0],
    ["M9", 184.94, 225.0], ["M9", 184.94, 231.0], ["M9", 188.14, 219.0], ["M9", 188.14, 225.0],
    ["M9", 188.14, 231.0], ["M9", 191.34, 219.0], ["M9", 191.34, 225.0], ["M9", 191.34, 231.0],
    ["M9", 231.74, 19.0], ["M9", 231.74, 25.0], ["M9", 231.74, 31.0], ["M9", 234.94, 19.0],
    ["M9", 234.94, 25.0], ["M9", 234.94, 31.0], ["M9", 238.14, 19.0], ["M9", 238.14, 25.0],
    ["M9", 238.14, 31.0], ["M9", 241.34, 19.0], ["M9", 241.34, 25.0], ["M9", 241.34, 31.0],
    ["M9", 231.74, 69.0], ["M9", 231.74, 75.0], ["M9", 231.74, 81.0], ["M9", 234.94, 69.0],
    ["M9", 234.94, 75.0], ["M9", 234.94, 81.0], ["M9", 238.14, 69.0], ["M9", 238.14, 75.0],
    ["M9", 238.14, 81.0], ["M9", 241.34, 69.0], ["M9", 241.34, 75.0], ["M9", 241.34, 81.0],
    ["M9", 231.74, 119.0], ["M9", 231.74, 125.0], ["M9", 231.74, 131.0], ["M9", 234.94, 119.0],
    ["M9", 234.94, 125.0], ["M9", 234.94, 131.0], ["M9", 238.14, 119.0], ["M9", 238.14, 125.0],
    ["M9", 238.14, 131.0], ["M9", 241.34, 119.0], ["M9", 241.34, 125.0], ["M9", 241.34, 131.0],
    ["M9", 231.74, 169.0], ["M9", 231.74, 175.0], ["M9", 231.74, 181.0], ["M9", 234.94, 169.0],
    ["M9", 234.94, 175.0], ["M9", 234.94, 181.0], ["M9", 238.14, 169.0], ["M9", 238.14, 175.0],
    ["M9", 238.14, 181.0], ["M9", 241.34, 169.0], ["M9", 241.34, 175.0], ["M9", 241.34, 181.0],
    ["M9", 231.74, 219.0], ["M9", 231.74, 225.0], ["M9", 231.74, 231.0], ["M9", 234.94, 219.0],
    ["M9", 234.94, 225.0], ["M9", 234.94, 231.0], ["M9", 238.14, 219.0], ["M9", 238.14, 225.0],
    ["M9", 238.14, 231.0], ["M9", 241.34, 219.0], ["M9", 241.34, 225.0], ["M9", 241.34, 231.0],
    ["M9", 281.74, 19.0], ["M9", 281.74, 25.0], ["M9", 281.74, 31.0], ["M9", 284.94, 19.0],
    ["M9", 284.94, 25.0], ["M9", 284.94, 31.0], ["M9", 288.14, 19.0], ["M9", 288.14, 25.0],
    ["M9", 288.14, 31.0], ["M9", 291.34, 19.0], ["M9", 291.34, 25.0], ["M9", 291.34, 31.0],
    ["M9", 281.74, 69.0], ["M9", 281.74, 75.0], ["M9", 281.74, 81.0], ["M9", 284.94, 69.0],
    ["M9", 284.94, 75.0], ["M9", 284.94, 81.0], ["M9", 288.14, 69.0], ["M9", 288.14, 75.0],
    ["M9", 288.14, 81.0], ["M9", 291.34, 69.0], ["M9", 291.34, 75.0], ["M9", 291.34, 81.0],
    ["M9", 281.74, 119.0], ["M9", 281.74, 125.0], ["M9", 281.74, 131.0], ["M9", 284.94, 119.0],
    ["M9", 284.94, 125.0], ["M9", 284.94, 131.0], ["M9", 288.14, 119.0], ["M9", 288.14, 125.0],
    ["M9", 288.14, 131.0], ["M9", 291.34, 119.0], ["M9", 291.34, 125.0], ["M9", 291.34, 131.0],
    ["M9", 281.74, 169.0], ["M9", 281.74, 175.0], ["M9", 281.74, 181.0], ["M9", 284.94, 169.0],
    ["M9", 284.94, 175.0], ["M9", 284.94, 181.0], ["M9", 288.14, 169.0], ["M9", 288.14, 175.0],
    ["M9", 288.14, 181.0], ["M9", 291.34, 169.0], ["M9", 291.34, 175.0], ["M9", 291.34, 181.0],
    ["M9", 281.74, 219.0], ["M9", 281.74, 225.0], ["M9", 281.74, 231.0], ["M9", 284.94, 219.0],
    ["M9", 284.94, 225.0], ["M9", 284.94, 231.0], ["M9", 288.14, 219.0], ["M9", 288.14, 225.0],
    ["M9", 288.14, 231.0], ["M9", 291.34, 219.0], ["M9", 291.34, 225.0], ["M9", 291.34, 231.0],
    ["M9", 331.74, 19.0], ["M9", 331.74, 25.0], ["M9", 331.74, 31.0], ["M9", 334.94, 19.0],
    ["M9", 334.94, 25.0], ["M9", 334.94, 31.0], ["M9", 338.14, 19.0], ["M9", 338.14, 25.0],
    ["M9", 338.14, 31.0], ["M9", 341.34, 19.0], ["M9", 341.34, 25.0], ["M9", 341.34, 31.0],
    ["M9", 331.74, 69.0], ["M9", 331.74, 75.0], ["M9", 331.74, 81.0], ["M9", 334.94, 69.0],
    ["M9", 334.94, 75.0], ["M9", 334.94, 81.0], ["M9", 338.14, 69.0], ["M9", 338.14, 75.0],
    ["M9", 338.14, 81.0], ["M9", 341.34, 69.0], ["M9", 341.34, 75.0], ["M9", 341.34, 81.0],
    ["M9", 331.74, 119.0], ["M9", 331.74, 125.0], ["M9", 331.74, 131.0], ["M9", 334.94, 119.0],
    ["M9", 334.94, 125.0], ["M9", 334.94, 131.0], ["M9", 338.14, 119.0], ["M9", 338.14, 125.0],
    ["M9", 338.14, 131.0], ["M9", 341.34, 119.0], ["M9", 341.34, 125.0], ["M9", 341.34, 131.0],
    ["M9", 331.74, 169.0], ["M9", 331.74, 175.0], ["M9", 331.74, 181.0], ["M9", 334.94, 169.0],
    ["M9", 334.94, 175.0], ["M9", 334.94, 181.0], ["M9", 338.14, 169.0], ["M9", 338.14, 175.0],
    ["M9", 338.14, 181.0], ["M9", 341.34, 169.0], ["M9", 341.34, 175.0], ["M9", 341.34, 181.0],
    ["M9", 331.74, 219.0], ["M9", 331.74, 225.0], ["M9", 331.74, 231.0], ["M9", 334.94, 219.0],
    ["M9", 334.94, 225.0], ["M9", 334.94, 231.0], ["M9", 338.14, 219.0], ["M9", 338.14, 225.0],
    ["M9", 338.14, 231.0], ["M9", 341.34, 219.0], ["M9", 341.34, 225.0], ["M9", 341.34, 231.0],
    ["M9", 381.74, 19.0], ["M9", 381.74, 25.0], ["M9", 381.74, 31.0], ["M9", 384.94, 19.0],
    ["M9", 384.94, 25.0], ["M9", 384.94, 31.0], ["M9", 388.14, 19.0], ["M9", 388.14, 25.0],
    ["M9", 388.14, 31.0], ["M9", 391.34, 19.0], ["M9", 391.34, 25.0], ["M9", 391.34, 31.0],
    ["M9", 381.74, 69.0], ["M9", 381.74, 75.0], ["M9", 381.74, 81.0], ["M9", 384.94, 69.0],
    ["M9", 384.94, 75.0], ["M9", 384.94, 81.0], ["M9", 388.14, 69.0], ["M9", 388.14, 75.0],
    ["M9", 388.14, 81.0], ["M9", 391.34, 69.0], ["M9", 391.34, 75.0], ["M9", 391.34, 81.0],
    ["M9", 381.74, 119.0], ["M9", 381.74, 125.0], ["M9", 381.74, 131.0], ["M9", 384.94, 119.0],
    ["M9", 384.94, 125.0], ["M9", 384.94, 131.0], ["M9", 388.14, 119.0], ["M9", 388.14, 125.0],
    ["M9", 388.14, 131.0], ["M9", 391.34, 119.0], ["M9", 391.34, 125.0], ["M9", 391.34, 131.0],
    ["M9", 381.74, 169.0], ["M9", 381.74, 175.0], ["M9", 381.74, 181.0], ["M9", 384.94, 169.0],
    ["M9", 384.94, 175.0], ["M9", 384.94, 181.0], ["M9", 388.14, 169.0], ["M9", 388.14, 175.0],
    ["M9", 388.14, 181.0], ["M9", 391.34, 169.0], ["M9", 391.34, 175.0], ["M9", 391.34, 181.0],
    ["M9", 381.74, 219.0], ["M9", 381.74, 225.0], ["M9", 381.74, 231.0], ["M9", 384.94, 219.0],
    ["M9", 384.94, 225.0], ["M9", 384.94, 231.0], ["M9", 388.14, 219.0], ["M9", 388.14, 225.0],
    ["M9", 388.14, 231.0], ["M9", 391.34, 219.0], ["M9", 391.34, 225.0], ["M9", 391.34, 231.0],
    ["M9", 431.74, 19.0], ["M9", 431.74, 25.0], ["M9", 431.74, 31.0], ["M9", 434.94, 19.0],
    ["M9", 434.94, 25.0], ["M9", 434.94, 31.0], ["M9", 438.14, 19.0], ["M9", 438.14, 25.0],
    ["M9", 438.14, 31.0], ["M9", 441.34, 19.0], ["M9", 441.34, 25.0], ["M9", 441.34, 31.0],
    ["M9", 431.74, 69.0], ["M9", 431.74, 75.0], ["M9", 431.74, 81.0], ["M9", 434.94, 69.0],
    ["M9", 434.94, 75.0], ["M9", 434.94, 81.0], ["M9", 438.14, 69.0], ["M9", 438.14, 75.0],
    ["M9", 438.14, 81.0], ["M9", 441.34, 69.0], ["M9", 441.34, 75.0], ["M9", 441.34, 81.0],
    ["M9", 431.74, 119.0], ["M9", 431.74, 125.0], ["M9", 431.74, 131.0], ["M9", 434.94, 119.0],
    ["M9", 434.94, 125.0], ["M9", 434.94, 131.0], ["M9", 438.14, 119.0], ["M9", 438.14, 125.0],
    ["M9", 438.14, 131.0], ["M9", 441.34, 119.0], ["M9", 441.34, 125.0], ["M9", 441.34, 131.0],
    ["M9", 431.74, 169.0], ["M9", 431.74, 175.0], ["M9", 431.74, 181.0], ["M9", 434.94, 169.0],
    ["M9", 434.94, 175.0], ["M9", 434.94, 181.0], ["M9", 438.14, 169.0], ["M9", 438.14, 175.0],
    ["M9", 438.14, 181.0], ["M9", 441.34, 169.0], ["M9", 441.34, 175.0], ["M9", 441.34, 181.0],
    ["M9", 431.74, 219.0], ["M9", 431.74, 225.0], ["M9", 431.74, 231.0], ["M9", 434.94, 219.0],
    ["M9", 434.94, 225.0], ["M9", 434.94, 231.0], ["M9", 438.14, 219.0], ["M9", 438.14, 225.0],
    ["M9", 438.14, 231.0], ["M9", 441.34, 219.0], ["M9", 441.34, 225.0], ["M9", 441.34, 231.0],
    ["M9", 481.74, 19.0], ["M9", 481.74, 25.0], ["M9", 481.74, 31.0], ["M9", 484.94, 19.0],
    ["M9", 484.94, 25.0], ["M9", 484.94, 31.0], ["M9", 488.14, 19.0], ["M9", 488.14, 25.0],
    ["M9", 488.14, 31.0], ["M9", 491.34, 19.0], ["M9", 491.34, 25.0], ["M9", 491.34, 31.0],
    ["M9", 481.74, 69.0], ["M9", 481.74, 75.0], ["M9", 481.74, 81.0], ["M9", 484.94, 69.0],
    ["M9", 484.94, 75.0], ["M9", 484.94, 81.0], ["M9", 488.14, 69.0], ["M9", 488.14, 75.0],
    ["M9", 488.14, 81.0], ["M9", 491.34, 69.0], ["M9", 491.34, 75.0], ["M9", 491.34, 81.0],
    ["M9", 481.74, 119.0], ["M9", 481.74, 125.0], ["M9", 481.74, 131.0], ["M9", 484.94, 119.0],
    ["M9", 484.94, 125.0], ["M9", 484.94, 131.0], ["M9", 488.14, 119.0], ["M9", 488.14, 125.0],
    ["M9", 488.14, 131.0], ["M9", 491.34, 119.0], ["M9", 491.34, 125.0], ["M9", 491.34, 131.0],
    ["M9", 481.74, 169.0], ["M9", 481.74, 175.0], ["M9", 481.74, 181.0], ["M9", 484.94, 169.0],
    ["M9", 484.94, 175.0], ["M9", 484.94, 181.0], ["M9", 488.14, 169.0], ["M9", 488.14, 175.0],
    ["M9", 488.14, 181.0], ["M9", 491.34, 169.0], ["M9", 491.34, 175.0], ["M9", 491.34, 181.0],
    ["M9", 481.74, 219.0], ["M9", 481.74, 225.0], ["M9", 481.74, 231.0], ["M9", 484.94, 219.0],
    ["M9", 484.94, 225.0], ["M9", 484.94, 231.0], ["M9", 488.14, 219.0], ["M9", 488.14, 225.0],
    ["M9", 488.14, 231.0], ["M9", 491.34, 219.0], ["M9", 491.34, 225.0], ["M9", 491.34, 231.0],
    ["M9", 531.74, 19.0], ["M9", 531.74, 25.0], ["M9", 531.74, 31.0], ["M9", 534.94, 19.0],
    ["M9", 534.94, 25.0], ["M9", 534.94, 31.0], ["M9", 538.14, 19.0], ["M9", 538.14, 25.0],
    ["M9", 538.14, 31.0], ["M9", 541.34, 19.0], ["M9", 541.34, 25.0], ["M9", 541.34, 31.0],
    ["M9", 531.74, 69.0], ["M9", 531.74, 75.0], ["M9", 531.74, 81.0], ["M9", 534.94, 69.0],
    ["M9", 534.94, 75.0], ["M9", 534.94, 81.0], ["M9", 538.14, 69.0], ["M9", 538.14, 75.0],
    ["M9", 538.14, 81.0], ["M9", 541.34, 69.0], ["M9", 541.34, 75.0], ["M9", 541.34, 81.0],
    ["M9", 531.74, 119.0], ["M9", 531.74, 125.0], ["M9", 531.74, 131.0], ["M9", 534.94, 119.0],
    ["M9", 534.94, 125.0], ["M9", 534.94, 131.0], ["M9", 538.14, 119.0], ["M9", 538.14, 125.0],
    ["M9", 538.14, 131.0], ["M9", 541.34, 119.0], ["M9", 541.34, 125.0], ["M9", 541.34, 131.0],
    ["M9", 531.74, 169.0], ["M9", 531.74, 175.0], ["M9", 531.74, 181.0], ["M9", 534.94, 169.0],
    ["M9", 534.94, 175.0], ["M9", 534.94, 181.0], ["M9", 538.14, 169.0], ["M9", 538.14, 175.0],
    ["M9", 538.14, 181.0], ["M9", 541.34, 169.0], ["M9", 541.34, 175.0], ["M9", 541.34, 181.0],
    ["M9", 531.74, 219.0], ["M9", 531.74, 225.0], ["M9", 531.74, 231.0], ["M9", 534.94, 219.0],
    ["M9", 534.94, 225.0], ["M9", 534.94, 231.0], ["M9", 538.14, 219.0], ["M9", 538.14, 225.0],
    ["M9", 538.14, 231.0], ["M9", 541.34, 219.0], ["M9", 541.34, 225.0], ["M9", 541.34, 231.0],
]
sources.VSS = [
    ["M9", 6.74, 19.0], ["M9", 6.74, 25.0], ["M9", 6.74, 31.0], ["M9", 9.94, 19.0],
    ["M9", 9.94, 25.0], ["M9", 9.94, 31.0], ["M9", 13.14, 19.0], ["M9", 13.14, 25.0],
    ["M9", 13.14, 31.0], ["M9", 16.34, 19.0], ["M9", 16.34, 25.0], ["M9", 16.34, 31.0],
    ["M9", 6.74, 69.0], ["M9", 6.74, 75.0], ["M9", 6.74, 81.0], ["M9", 9.94, 69.0],
    ["M9", 9.94, 75.0], ["M9", 9.94, 81.0], ["M9", 13.14, 69.0], ["M9", 13.14, 75.0],
    ["M9", 13.14, 81.0], ["M9", 16.34, 69.0], ["M9", 16.34, 75.0], ["M9", 16.34, 81.0],
    ["M9", 6.74, 119.0], ["M9", 6.74, 125.0], ["M9", 6.74, 131.0], ["M9", 9.94, 119.0],
    ["M9", 9.94, 125.0], ["M9", 9.94, 131.0], ["M9", 13.14, 119.0], ["M9", 13.14, 125.0],
    ["M9", 13.14, 131.0], ["M9", 16.34, 119.0], ["M9", 16.34, 125.0], ["M9", 16.34, 131.0],
    ["M9", 6.74, 169.0], ["M9", 6.74, 175.0], ["M9", 6.74, 181.0], ["M9", 9.94, 169.0],
    ["M9", 9.94, 175.0], ["M9", 9.94, 181.0], ["M9", 13.14, 169.0], ["M9", 13.14, 175.0],
    ["M9", 13.14, 181.0], ["M9", 16.34, 169.0], ["M9", 16.34, 175.0], ["M9", 16.34, 181.0],
    ["M9", 6.74, 219.0], ["M9", 6.74, 225.0], ["M9", 6.74, 231.0], ["M9", 9.94, 219.0],
    ["M9", 9.94, 225.0], ["M9", 9.94, 231.0], ["M9", 13.14, 219.0], ["M9", 13.14, 225.0],
    ["M9", 13.14, 231.0], ["M9", 16.34, 219.0], ["M9", 16.34, 225.0], ["M9", 16.34, 231.0],
    ["M9", 56.74, 19.0], ["M9", 56.74, 25.0], ["M9", 56.74, 31.0], ["M9", 59.94, 19.0],
    ["M9", 59.94, 25.0], ["M9", 59.94, 31.0], ["M9", 63.14, 19.0], ["M9", 63.14, 25.0],
    ["M9", 63.14, 31.0], ["M9", 66.34, 19.0], ["M9", 66.34, 25.0], ["M9", 66.34, 31.0],
    ["M9", 56.74, 69.0], ["M9", 56.74, 75.0], ["M9", 56.74, 81.0], ["M9", 59.94, 69.0],
    ["M9", 59.94, 75.0], ["M9", 59.94, 81.0], ["M9", 63.14, 69.0], ["M9", 63.14, 75.0],
    ["M9", 63.14, 81.0], ["M9", 66.34, 69.0], ["M9", 66.34, 75.0], ["M9", 66.34, 81.0],
    ["M9", 56.74, 119.0], ["M9", 56.74, 125.0], ["M9", 56.74, 131.0], ["M9", 59.94, 119.0],
    ["M9", 59.94, 125.0], ["M9", 59.94, 131.0], ["M9", 63.14, 119.0], ["M9", 63.14, 125.0],
    ["M9", 63.14, 131.0], ["M9", 66.34, 119.0], ["M9", 66.34, 125.0], ["M9", 66.34, 131.0],
    ["M9", 56.74, 169.0], ["M9", 56.74, 175.0], ["M9", 56.74, 181.0], ["M9", 59.94, 169.0],
    ["M9", 59.94, 175.0], ["M9", 59.94, 181.0], ["M9", 63.14, 169.0], ["M9", 63.14, 175.0],
    ["M9", 63.14, 181.0], ["M9", 66.34, 169.0], ["M9", 66.34, 175.0], ["M9", 66.34, 181.0],
    ["M9", 56.74, 219.0], ["M9", 56.74, 225.0], ["M9", 56.74, 231.0], ["M9", 59.94, 219.0],
    ["M9", 59.94, 225.0], ["M9", 59.94, 231.0], ["M9", 63.14, 219.0], ["M9", 63.14, 225.0],
    ["M9", 63.14, 231.0], ["M9", 66.34, 219.0], ["M9", 66.34, 225.0], ["M9", 66.34, 231.0],
    ["M9", 106.74, 19.0], ["M9", 106.74, 25.0], ["M9", 106.74, 31.0], ["M9", 109.94, 19.0],
    ["M9", 109.94, 25.0], ["M9", 109.94, 31.0], ["M9", 113.14, 19.0], ["M9", 113.14, 25.0],
    ["M9", 113.14, 31.0], ["M9", 116.34, 19.0], ["M9", 116.34, 25.0], ["M9", 116.34, 31.0],
    ["M9", 106.74, 69.0], ["M9", 106.74, 75.0], ["M9", 106.74, 81.0], ["M9", 109.94, 69.0],
    ["M9", 109.94, 75.0], ["M9", 109.94, 81.0], ["M9", 113.14, 69.0], ["M9", 113.14, 75.0],
    ["M9", 113.14, 81.0], ["M9", 116.34, 69.0], ["M9", 116.34, 75.0], ["M9", 116.34, 81.0],
    ["M9", 106.74, 119.0], ["M9", 106.74, 125.0], ["M9", 106.74, 131.0], ["M9", 109.94, 119.0],
    ["M9", 109.94, 125.0], ["M9", 109.94, 131.0], ["M9", 113.14, 119.0], ["M9", 113.14, 125.0],
    ["M9", 113.14, 131.0], ["M9", 116.34, 119.0], ["M9", 116.34, 125.0], ["M9", 116.34, 131.0],
    ["M9", 106.74, 169.0], ["M9", 106.74, 175.0], ["M9", 106.74, 181.0], ["M9", 109.94, 169.0],
    ["M9", 109.94, 175.0], ["M9", 109.94, 181.0], ["M9", 113.14, 169.0], ["M9", 113.14, 175.0],
    ["M9", 113.14, 181.0], ["M9", 116.34, 169.0], ["M9", 116.34, 175.0], ["M9", 116.34, 181.0],
    ["M9", 106.74, 219.0], ["M9", 106.74, 225.0], ["M9", 106.74, 231.0], ["M9", 109.94, 219.0],
    ["M9", 109.94, 225.0], ["M9", 109.94, 231.0], ["M9", 113.14, 219.0], ["M9", 113.14, 225.0],
    ["M9", 113.14, 231.0], ["M9", 116.34, 219.0], ["M9", 116.34, 225.0], ["M9", 116.34, 231.0],
    ["M9", 156.74, 19.0], ["M9", 156.74, 25.0], ["M9", 156.74, 31.0], ["M9", 159.94, 19.0],
    ["M9", 159.94, 25.0], ["M9", 159.94, 31.0], ["M9", 163.14, 19.0], ["M9", 163.14, 25.0],
    ["M9", 163.14, 31.0], ["M9", 166.34, 19.0], ["M9", 166.34, 25.0], ["M9", 166.34, 31.0],
    ["M9", 156.74, 69.0], ["M9", 156.74, 75.0], ["M9", 156.74, 81.0], ["M9", 159.94, 69.0],
    ["M9", 159.94, 75.0], ["M9", 159.94, 81.0], ["M9", 163.14, 69.0], ["M9", 163.14, 75.0],
    ["M9", 163.14, 81.0], ["M9", 166.34, 69.0], ["M9", 166.34, 75.0], ["M9", 166.34, 81.0],
    ["M9", 156.74, 119.0], ["M9", 156.74, 125.0], ["M9", 156.74, 131.0], ["M9", 159.94, 119.0],
    ["M9", 159.94, 125.0], ["M9", 159.94, 131.0], ["M9", 163.14, 119.0], ["M9", 163.14, 125.0],
    ["M9", 163.14, 131.0], ["M9", 166.34, 119.0], ["M9", 166.34, 125.0], ["M9", 166.34, 131.0],
    ["M9", 156.74, 169.0], ["M9", 156.74, 175.0], ["M9", 156.74, 181.0], ["M9", 159.94, 169.0],
    ["M9", 159.94, 175.0], ["M9", 159.94, 181.0], ["M9", 163.14, 169.0], ["M9", 163.14, 175.0],
    ["M9", 163.14, 181.0], ["M9", 166.34, 169.0], ["M9", 166.34, 175.0], ["M9", 166.34, 181.0],
    ["M9", 156.74, 219.0], ["M9", 156.74, 225.0], ["M9", 156.74, 231.0], ["M9", 159.94, 219.0],
    ["M9", 159.94, 225.0], ["M9", 159.94, 231.0], ["M9", 163.14, 219.0], ["M9", 163.14, 225.0],
    ["M9", 163.14, 231.0], ["M9", 166.34, 219.0], ["M9", 166.34, 225.0], ["M9", 166.34, 231.0],
    ["M9", 206.74, 19.0], ["M9", 206.74, 25.0], ["M9", 206.74, 31.0], ["M9", 209.94, 19.0],
    ["M9", 209.94, 25.0], ["M9", 209.94, 31.0], ["M9", 213.14, 19.0], ["M9", 213.14, 25.0],
    ["M9", 213.14, 31.0], ["M9", 216.34, 19.0], ["M9", 216.34, 25.0], ["M9", 216.34, 31.0],
    ["M9", 206.74, 69.0], ["M9", 206.74, 75.0], ["M9", 206.74, 81.0], ["M9", 209.94, 69.0],
    ["M9", 209.94, 75.0], ["M9", 209.94, 81.0], ["M9", 213.14, 69.0], ["M9", 213.14, 75.0],
    ["M9", 213.14, 81.0], ["M9", 216.34, 69.0], ["M9", 216.34, 75.0], ["M9", 216.34, 81.0],
    ["M9", 206.74, 119.0], ["M9", 206.74, 125.0], ["M9", 206.74, 131.0], ["M9", 209.94, 119.0],
    ["M9", 209.94, 125.0], ["M9", 209.94, 131.0], ["M9", 213.14, 119.0], ["M9", 213.14, 125.0],
    ["M9", 213.14, 131.0], ["M9", 216.34, 119.0], ["M9", 216.34, 125.0], ["M9", 216.34, 131.0],
    ["M9", 206.74, 169.0], ["M9", 206.74, 175.0], ["M9", 206.74, 181.0], ["M9", 209.94, 169.0],
    ["M9", 209.94, 175.0], ["M9", 209.94, 181.0], ["M9", 213.14, 169.0], ["M9", 213.14, 175.0],
    ["M9", 213.14, 181.0], ["M9", 216.34, 169.0], ["M9", 216.34, 175.0], ["M9", 216.34, 181.0],
    ["M9", 206.74, 219.0], ["M9", 206.74, 225.0], ["M9", 206.74, 231.0], ["M9", 209.94, 219.0],
    ["M9", 209.94, 225.0], ["M9", 209.94, 231.0], ["M9", 213.14, 219.0], ["M9", 213.14, 225.0],
    ["M9", 213.14, 231.0], ["M9", 216.34, 219.0], ["M9", 216.34, 225.0], ["M9", 216.34, 231.0],
    ["M9", 256.74, 19.0], ["M9", 256.74, 25.0], ["M9", 256.74, 31.0], ["M9", 259.94, 19.0],
    ["M9", 259.94, 25.0], ["M9", 259.94, 31.0], ["M9", 263.14, 19.0], ["M9", 263.14, 25.0],
    ["M9", 263.14, 31.0], ["M9", 266.34, 19.0], ["M9", 266.34, 25.0], ["M9", 266.34, 31.0],
    ["M9", 256.74, 69.0], ["M9", 256.74, 75.0], ["M9", 256.74, 81.0], ["M9", 259.94, 69.0],
    ["M9", 259.94, 75.0], ["M9", 259.94, 81.0], ["M9", 263.14, 69.0], ["M9", 263.14, 75.0],
    ["M9", 263.14, 81.0], ["M9", 266.34, 69.0], ["M9", 266.34, 75.0], ["M9", 266.34, 81.0],
    ["M9", 256.74, 119.0], ["M9", 256.74, 125.0], ["M9", 256.74, 131.0], ["M9", 259.94, 119.0],
    ["M9", 259.94, 125.0], ["M9", 259.94, 131.0], ["M9", 263.14, 119.0], ["M9", 263.14, 125.0],
    ["M9", 263.14, 131.0], ["M9", 266.34, 119.0], ["M9", 266.34, 125.0], ["M9", 266.34, 131.0],
    ["M9", 256.74, 169.0], ["M9", 256.74, 175.0], ["M9", 256.74, 181.0], ["M9", 259.94, 169.0],
    ["M9", 259.94, 175.0], ["M9", 259.94, 181.0], ["M9", 263.14, 169.0], ["M9", 263.14, 175.0],
    ["M9", 263.14, 181.0], ["M9", 266.34, 169.0], ["M9", 266.34, 175.0], ["M9", 266.34, 181.0],
    ["M9", 256.74, 219.0], ["M9", 256.74, 225.0], ["M9", 256.74, 231.0], ["M9", 259.94, 219.0],
    ["M9", 259.94, 225.0], ["M9", 259.94, 231.0], ["M9", 263.14, 219.0], ["M9", 263.14, 225.0],
    ["M9", 263.14, 231.0], ["M9", 266.34, 219.0], ["M9", 266.34, 225.0], ["M9", 266.34, 231.0],
    ["M9", 306.74, 19.0], ["M9", 306.74, 25.0], ["M9", 306.74, 31.0], ["M9", 309.94, 19.0],
    ["M9", 309.94, 25.0], ["M9", 309.94, 31.0], ["M9", 313.14, 19.0], ["M9", 313.14, 25.0],
    ["M9", 313.14, 31.0], ["M9", 316.34, 19.0], ["M9", 316.34, 25.0], ["M9", 316.34, 31.0],
    ["M9", 306.74, 69.0], ["M9", 306.74, 75.0], ["M9", 306.74, 81.0], ["M9", 309.94, 69.0],
    ["M9", 309.94, 75.0], ["M9", 309.94, 81.0], ["M9", 313.14, 69.0], ["M9", 313.14, 75.0],
    ["M9", 313.14, 81.0], ["M9", 316.34, 69.0], ["M9", 316.34, 75.0], ["M9", 316.34, 81.0],
    ["M9", 306.74, 119.0], ["M9", 306.74, 125.0], ["M9", 306.74, 131.0], ["M9", 309.94, 119.0],
    ["M9", 309.94, 125.0], ["M9", 309.94, 131.0], ["M9", 313.14, 119.0], ["M9", 313.14, 125.0],
    ["M9", 313.14, 131.0], ["M9", 316.34, 119.0], ["M9", 316.34, 125.0], ["M9", 316.34, 131.0],
    ["M9", 306.74, 169.0], ["M9", 306.74, 175.0], ["M9", 306.74, 181.0], ["M9", 309.94, 169.0],
    ["M9", 309.94, 175.0], ["M9", 309.94, 181.0], ["M9", 313.14, 169.0], ["M9", 313.14, 175.0],
    ["M9", 313.14, 181.0], ["M9", 316.34, 169.0], ["M9", 316.34, 175.0], ["M9", 316.34, 181.0],
    ["M9", 306.74, 219.0], ["M9", 306.74, 225.0], ["M9", 306.74, 231.0], ["M9", 309.94, 219.0],
    ["M9", 309.94, 225.0], ["M9", 309.94, 231.0], ["M9", 313.14, 219.0], ["M9", 313.14, 225.0],
    ["M9", 313.14, 231.0], ["M9", 316.34, 219.0], ["M9", 316.34, 225.0], ["M9", 316.34, 231.0],
    ["M9", 356.74, 19.0], ["M9", 356.74, 25.0], ["M9", 356.74, 31.0], ["M9", 359.94, 19.0],
    ["M9", 359.94, 25.0], ["M9", 359.94, 31.0], ["M9", 363.14, 19.0], ["M9", 363.14, 25.0],
    ["M9", 363.14, 31.0], ["M9", 366.34, 19.0], ["M9", 366.34, 25.0], ["M9", 366.34, 31.0],
    ["M9", 356.74, 69.0], ["M9", 356.74, 75.0], ["M9", 356.74, 81.0], ["M9", 359.94, 69.0],
    ["M9", 359.94, 75.0], ["M9", 359.94, 81.0], ["M9", 363.14, 69.0], ["M9", 363.14, 75.0],
    ["M9", 363.14, 81.0], ["M9", 366.34, 69.0], ["M9", 366.34, 75.0], ["M9", 366.34, 81.0],
    ["M9", 356.74, 119.0], ["M9", 356.74, 125.0], ["M9", 356.74, 131.0], ["M9", 359.94, 119.0],
    ["M9", 359.94, 125.0], ["M9", 359.94, 131.0], ["M9", 363.14, 119.0], ["M9", 363.14, 125.0],
    ["M9", 363.14, 131.0], ["M9", 366.34, 119.0], ["M9", 366.34, 125.0], ["M9", 366.34, 131.0],
    ["M9", 356.74, 169.0], ["M9", 356.74, 175.0], ["M9", 356.74, 181.0], ["M9", 359.94, 169.0],
    ["M9", 359.94, 175.0], ["M9", 359.94, 181.0], ["M9", 363.14, 169.0], ["M9", 363.14, 175.0],
    ["M9", 363.14, 181.0], ["M9", 366.34, 169.0], ["M9", 366.34, 175.0], ["M9", 366.34, 181.0],
    ["M9", 356.74, 219.0], ["M9", 356.74, 225.0], ["M9", 356.74, 231.0], ["M9", 359.94, 219.0],
    ["M9", 359.94, 225.0], ["M9", 359.94, 231.0], ["M9", 363.14, 219.0], ["M9", 363.14, 225.0],
    ["M9", 363.14, 231.0], ["M9", 366.34, 219.0], ["M9", 366.34, 225.0], ["M9", 366.34, 231.0],
    ["M9", 406.74, 19.0], ["M9", 406.74, 25.0], ["M9", 406.74, 31.0], ["M9", 409.94, 19.0],
    ["M9", 409.94, 25.0], ["M9", 409.94, 31.0], ["M9", 413.14, 19.0], ["M9", 413.14, 25.0],
    ["M9", 413.14, 31.0], ["M9", 416.34, 19.0], ["M9", 416.34, 25.0], ["M9", 416.34, 31.0],
    ["M9", 406.74, 69.0], ["M9", 406.74, 75.0], ["M9", 406.74, 81.0], ["M9", 409.94, 69.0],
    ["M9", 409.94, 75.0], ["M9", 409.94, 81.0], ["M9", 413.14, 69.0], ["M9", 413.14, 75.0],
    ["M9", 413.14, 81.0], ["M9", 416.34, 69.0], ["M9", 416.34, 75.0], ["M9", 416.34, 81.0],
    ["M9", 406.74, 119.0], ["M9", 406.74, 125.0], ["M9", 406.74, 131.0], ["M9", 409.94, 119.0],
    ["M9", 409.94, 125.0], ["M9", 409.94, 131.0], ["M9", 413.14, 119.0], ["M9", 413.14, 125.0],
    ["M9", 413.14, 131.0], ["M9", 416.34, 119.0], ["M9", 416.34, 125.0], ["M9", 416.34, 131.0],
    ["M9", 406.74, 169.0], ["M9", 406.74, 175.0], ["M9", 406.74, 181.0], ["M9", 409.94, 169.0],
    ["M9", 409.94, 175.0], ["M9", 409.94, 181.0], ["M9", 413.14, 169.0], ["M9", 413.14, 175.0],
    ["M9", 413.14, 181.0], ["M9", 416.34, 169.0], ["M9", 416.34, 175.0], ["M9", 416.34, 181.0],
    ["M9", 406.74, 219.0], ["M9", 406.74, 225.0], ["M9", 406.74, 231.0], ["M9", 409.94, 219.0],
    ["M9", 409.94, 225.0], ["M9", 409.94, 231.0], ["M9", 413.14, 219.0], ["M9", 413.14, 225.0],
    ["M9", 413.14, 231.0], ["M9", 416.34, 219.0], ["M9", 416.34, 225.0], ["M9", 416.34, 231.0],
    ["M9", 456.74, 19.0], ["M9", 456.74, 25.0], ["M9", 456.74, 31.0], ["M9", 459.94, 19.0],
    ["M9", 459.94, 25.0], ["M9", 459.94, 31.0], ["M9", 463.14, 19.0], ["M9", 463.14, 25.0],
    ["M9", 463.14, 31.0], ["M9", 466.34, 19.0], ["M9", 466.34, 25.0], ["M9", 466.34, 31.0],
    ["M9", 456.74, 69.0], ["M9", 456.74, 75.0], ["M9", 456.74, 81.0], ["M9", 459.94, 69.0],
    ["M9", 459.94, 75.0], ["M9", 459.94, 81.0], ["M9", 463.14, 69.0], ["M9", 463.14, 75.0],
    ["M9", 463.14, 81.0], ["M9", 466.34, 69.0], ["M9", 466.34, 75.0], ["M9", 466.34, 81.0],
    ["M9", 456.74, 119.0], ["M9", 456.74, 125.0], ["M9", 456.74, 131.0], ["M9", 459.94, 119.0],
    ["M9", 459.94, 125.0], ["M9", 459.94, 131.0], ["M9", 463.14, 119.0], ["M9", 463.14, 125.0],
    ["M9", 463.14, 131.0], ["M9", 466.34, 119.0], ["M9", 466.34, 125.0], ["M9", 466.34, 131.0],
    ["M9", 456.74, 169.0], ["M9", 456.74, 175.0], ["M9", 456.74, 181.0], ["M9", 459.94, 169.0],
    ["M9", 459.94, 175.0], ["M9", 459.94, 181.0], ["M9", 463.14, 169.0], ["M9", 463.14, 175.0],
    ["M9", 463.14, 181.0], ["M9", 466.34, 169.0], ["M9", 466.34, 175.0], ["M9", 466.34, 181.0],
    ["M9", 456.74, 219.0], ["M9", 456.74, 225.0], ["M9", 456.74, 231.0], ["M9", 459.94, 219.0],
    ["M9", 459.94, 225.0], ["M9", 459.94, 231.0], ["M9", 463.14, 219.0], ["M9", 463.14, 225.0],
    ["M9", 463.14, 231.0], ["M9", 466.34, 219.0], ["M9", 466.34, 225.0], ["M9", 466.34, 231.0],
    ["M9", 506.74, 19.0], ["M9", 506.74, 25.0], ["M9", 506.74, 31.0], ["M9", 509.94, 19.0],
    ["M9", 509.94, 25.0], ["M9", 509.94, 31.0], ["M9", 513.14, 19.0], ["M9", 513.14, 25.0],
    ["M9", 513.14, 31.0], ["M9", 516.34, 19.0], ["M9", 516.34, 25.0], ["M9", 516.34, 31.0],
    ["M9", 506.74, 69.0], ["M9", 506.74, 75.0], ["M9", 506.74, 81.0], ["M9", 509.94, 69.0],
    ["M9", 509.94, 75.0], ["M9", 509.94, 81.0], ["M9", 513.14, 69.0], ["M9", 513.14, 75.0],
    ["M9", 513.14, 81.0], ["M9", 516.34, 69.0], ["M9", 516.34, 75.0], ["M9", 516.34, 81.0],
    ["M9", 506.74, 119.0], ["M9", 506.74, 125.0], ["M9", 506.74, 131.0], ["M9", 509.94, 119.0],
    ["M9", 509.94, 125.0], ["M9", 509.94, 131.0], ["M9", 513.14, 119.0], ["M9", 513.14, 125.0],
    ["M9", 513.14, 131.0], ["M9", 516.34, 119.0], ["M9", 516.34, 125.0], ["M9", 516.34, 131.0],
    ["M9", 506.74, 169.0], ["M9", 506.74, 175.0], ["M9", 506.74, 181.0], ["M9", 509.94, 169.0],
    ["M9", 509.94, 175.0], ["M9", 509.94, 181.0], ["M9", 513.14, 169.0], ["M9", 513.14, 175.0],
    ["M9", 513.14, 181.0], ["M9", 516.34, 169.0], ["M9", 516.34, 175.0], ["M9", 516.34, 181.0],
    ["M9", 506.74, 219.0], ["M9", 506.74, 225.0], ["M9", 506.74, 231.0], ["M9", 509.94, 219.0],
    ["M9", 509.94, 225.0], ["M9", 509.94, 231.0], ["M9", 513.14, 219.0], ["M9", 513.14, 225.0],
    ["M9", 513.14, 231.0], ["M9", 516.34, 219.0], ["M9", 516.34, 225.0], ["M9", 516.34, 231.0],
    ["M9", 556.74, 19.0], ["M9", 556.74, 25.0], ["M9", 556.74, 31.0], ["M9", 559.94, 19.0],
    ["M9", 559.94, 25.0], ["M9", 559.94, 31.0], ["M9", 563.14, 19.0], ["M9", 563.14, 25.0],
    ["M9", 563.14, 31.0], ["M9", 566.34, 19.0], ["M9", 566.34, 25.0], ["M9", 566.34, 31.0],
    ["M9", 556.74, 69.0], ["M9", 556.74, 75.0], ["M9", 556.74, 81.0], ["M9", 559.94, 69.0],
    ["M9", 559.94, 75.0], ["M9", 559.94, 81.0], ["M9", 563.14, 69.0], ["M9", 563.14, 75.0],
    ["M9", 563.14, 81.0], ["M9", 566.34, 69.0], ["M9", 566.34, 75.0], ["M9", 566.34, 81.0],
    ["M9", 556.74, 119.0], ["M9", 556.74, 125.0], ["M9", 556.74, 131.0], ["M9", 559.94, 119.0],
    ["M9", 559.94, 125.0], ["M9", 559.94, 131.0], ["M9", 563.14, 119.0], ["M9", 563.14, 125.0],
    ["M9", 563.14, 131.0], ["M9", 566.34, 119.0], ["M9", 566.34, 125.0], ["M9", 566.34, 131.0],
    ["M9", 556.74, 169.0], ["M9", 556.74, 175.0], ["M9", 556.74, 181.0], ["M9", 559.94, 169.0],
    ["M9", 559.94, 175.0], ["M9", 559.94, 181.0], ["M9", 563.14, 169.0], ["M9", 563.14, 175.0],
    ["M9", 563.14, 181.0], ["M9", 566.34, 169.0], ["M9", 566.34, 175.0], ["M9", 566.34, 181.0],
    ["M9", 556.74, 219.0], ["M9", 556.74, 225.0], ["M9", 556.74, 231.0], ["M9", 559.94, 219.0],
    ["M9", 559.94, 225.0], ["M9", 559.94, 231.0], ["M9", 563.14, 219.0], ["M9", 563.14, 225.0],
    ["M9", 563.14, 231.0], ["M9", 566.34, 219.0], ["M9", 566.34, 225.0], ["M9", 566.34, 231.0],
]
