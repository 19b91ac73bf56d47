include = "signoff/qm_slice.limits.toml"
design = "designs/qm_slice_eco.json"
# the top's timing audit has taken up to an hour, the time-out at the default patience
patience = 5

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
reason = "acknowledge fields, written only as the acknowledge rises and kept through a core reset, so they are stable whenever the pclk side takes them"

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
# 25 um from the die edges; each bump covers its rail's three M9 straps and is
# given as points on each of them, 6 um apart along the strap. The list is
# printed by scripts/bump_sources.py.
[power]
mode = "func"
sources.VDD = [
    ["M9", 27.790, 19.0], ["M9", 27.790, 25.0], ["M9", 27.790, 31.0], ["M9", 34.930, 19.0],
    ["M9", 34.930, 25.0], ["M9", 34.930, 31.0], ["M9", 42.070, 19.0], ["M9", 42.070, 25.0],
    ["M9", 42.070, 31.0], ["M9", 27.790, 69.0], ["M9", 27.790, 75.0], ["M9", 27.790, 81.0],
    ["M9", 34.930, 69.0], ["M9", 34.930, 75.0], ["M9", 34.930, 81.0], ["M9", 42.070, 69.0],
    ["M9", 42.070, 75.0], ["M9", 42.070, 81.0], ["M9", 27.790, 119.0], ["M9", 27.790, 125.0],
    ["M9", 27.790, 131.0], ["M9", 34.930, 119.0], ["M9", 34.930, 125.0], ["M9", 34.930, 131.0],
    ["M9", 42.070, 119.0], ["M9", 42.070, 125.0], ["M9", 42.070, 131.0], ["M9", 27.790, 169.0],
    ["M9", 27.790, 175.0], ["M9", 27.790, 181.0], ["M9", 34.930, 169.0], ["M9", 34.930, 175.0],
    ["M9", 34.930, 181.0], ["M9", 42.070, 169.0], ["M9", 42.070, 175.0], ["M9", 42.070, 181.0],
    ["M9", 27.790, 219.0], ["M9", 27.790, 225.0], ["M9", 27.790, 231.0], ["M9", 34.930, 219.0],
    ["M9", 34.930, 225.0], ["M9", 34.930, 231.0], ["M9", 42.070, 219.0], ["M9", 42.070, 225.0],
    ["M9", 42.070, 231.0], ["M9", 77.770, 19.0], ["M9", 77.770, 25.0], ["M9", 77.770, 31.0],
    ["M9", 84.910, 19.0], ["M9", 84.910, 25.0], ["M9", 84.910, 31.0], ["M9", 92.050, 19.0],
    ["M9", 92.050, 25.0], ["M9", 92.050, 31.0], ["M9", 77.770, 69.0], ["M9", 77.770, 75.0],
    ["M9", 77.770, 81.0], ["M9", 84.910, 69.0], ["M9", 84.910, 75.0], ["M9", 84.910, 81.0],
    ["M9", 92.050, 69.0], ["M9", 92.050, 75.0], ["M9", 92.050, 81.0], ["M9", 77.770, 119.0],
    ["M9", 77.770, 125.0], ["M9", 77.770, 131.0], ["M9", 84.910, 119.0], ["M9", 84.910, 125.0],
    ["M9", 84.910, 131.0], ["M9", 92.050, 119.0], ["M9", 92.050, 125.0], ["M9", 92.050, 131.0],
    ["M9", 77.770, 169.0], ["M9", 77.770, 175.0], ["M9", 77.770, 181.0], ["M9", 84.910, 169.0],
    ["M9", 84.910, 175.0], ["M9", 84.910, 181.0], ["M9", 92.050, 169.0], ["M9", 92.050, 175.0],
    ["M9", 92.050, 181.0], ["M9", 77.770, 219.0], ["M9", 77.770, 225.0], ["M9", 77.770, 231.0],
    ["M9", 84.910, 219.0], ["M9", 84.910, 225.0], ["M9", 84.910, 231.0], ["M9", 92.050, 219.0],
    ["M9", 92.050, 225.0], ["M9", 92.050, 231.0], ["M9", 127.750, 19.0], ["M9", 127.750, 25.0],
    ["M9", 127.750, 31.0], ["M9", 134.890, 19.0], ["M9", 134.890, 25.0], ["M9", 134.890, 31.0],
    ["M9", 142.030, 19.0], ["M9", 142.030, 25.0], ["M9", 142.030, 31.0], ["M9", 127.750, 69.0],
    ["M9", 127.750, 75.0], ["M9", 127.750, 81.0], ["M9", 134.890, 69.0], ["M9", 134.890, 75.0],
    ["M9", 134.890, 81.0], ["M9", 142.030, 69.0], ["M9", 142.030, 75.0], ["M9", 142.030, 81.0],
    ["M9", 127.750, 119.0], ["M9", 127.750, 125.0], ["M9", 127.750, 131.0], ["M9", 134.890, 119.0],
    ["M9", 134.890, 125.0], ["M9", 134.890, 131.0], ["M9", 142.030, 119.0], ["M9", 142.030, 125.0],
    ["M9", 142.030, 131.0], ["M9", 127.750, 169.0], ["M9", 127.750, 175.0], ["M9", 127.750, 181.0],
    ["M9", 134.890, 169.0], ["M9", 134.890, 175.0], ["M9", 134.890, 181.0], ["M9", 142.030, 169.0],
    ["M9", 142.030, 175.0], ["M9", 142.030, 181.0], ["M9", 127.750, 219.0], ["M9", 127.750, 225.0],
    ["M9", 127.750, 231.0], ["M9", 134.890, 219.0], ["M9", 134.890, 225.0], ["M9", 134.890, 231.0],
    ["M9", 142.030, 219.0], ["M9", 142.030, 225.0], ["M9", 142.030, 231.0], ["M9", 177.730, 19.0],
    ["M9", 177.730, 25.0], ["M9", 177.730, 31.0], ["M9", 184.870, 19.0], ["M9", 184.870, 25.0],
    ["M9", 184.870, 31.0], ["M9", 192.010, 19.0], ["M9", 192.010, 25.0], ["M9", 192.010, 31.0],
    ["M9", 177.730, 69.0], ["M9", 177.730, 75.0], ["M9", 177.730, 81.0], ["M9", 184.870, 69.0],
    ["M9", 184.870, 75.0], ["M9", 184.870, 81.0], ["M9", 192.010, 69.0], ["M9", 192.010, 75.0],
    ["M9", 192.010, 81.0], ["M9", 177.730, 119.0], ["M9", 177.730, 125.0], ["M9", 177.730, 131.0],
    ["M9", 184.870, 119.0], ["M9", 184.870, 125.0], ["M9", 184.870, 131.0], ["M9", 192.010, 119.0],
    ["M9", 192.010, 125.0], ["M9", 192.010, 131.0], ["M9", 177.730, 169.0], ["M9", 177.730, 175.0],
    ["M9", 177.730, 181.0], ["M9", 184.870, 169.0], ["M9", 184.870, 175.0], ["M9", 184.870, 181.0],
    ["M9", 192.010, 169.0], ["M9", 192.010, 175.0], ["M9", 192.010, 181.0], ["M9", 177.730, 219.0],
    ["M9", 177.730, 225.0], ["M9", 177.730, 231.0], ["M9", 184.870, 219.0], ["M9", 184.870, 225.0],
    ["M9", 184.870, 231.0], ["M9", 192.010, 219.0], ["M9", 192.010, 225.0], ["M9", 192.010, 231.0],
    ["M9", 227.710, 19.0], ["M9", 227.710, 25.0], ["M9", 227.710, 31.0], ["M9", 234.850, 19.0],
    ["M9", 234.850, 25.0], ["M9", 234.850, 31.0], ["M9", 241.990, 19.0], ["M9", 241.990, 25.0],
    ["M9", 241.990, 31.0], ["M9", 227.710, 69.0], ["M9", 227.710, 75.0], ["M9", 227.710, 81.0],
    ["M9", 234.850, 69.0], ["M9", 234.850, 75.0], ["M9", 234.850, 81.0], ["M9", 241.990, 69.0],
    ["M9", 241.990, 75.0], ["M9", 241.990, 81.0], ["M9", 227.710, 119.0], ["M9", 227.710, 125.0],
    ["M9", 227.710, 131.0], ["M9", 234.850, 119.0], ["M9", 234.850, 125.0], ["M9", 234.850, 131.0],
    ["M9", 241.990, 119.0], ["M9", 241.990, 125.0], ["M9", 241.990, 131.0], ["M9", 227.710, 169.0],
    ["M9", 227.710, 175.0], ["M9", 227.710, 181.0], ["M9", 234.850, 169.0], ["M9", 234.850, 175.0],
    ["M9", 234.850, 181.0], ["M9", 241.990, 169.0], ["M9", 241.990, 175.0], ["M9", 241.990, 181.0],
    ["M9", 227.710, 219.0], ["M9", 227.710, 225.0], ["M9", 227.710, 231.0], ["M9", 234.850, 219.0],
    ["M9", 234.850, 225.0], ["M9", 234.850, 231.0], ["M9", 241.990, 219.0], ["M9", 241.990, 225.0],
    ["M9", 241.990, 231.0], ["M9", 277.690, 19.0], ["M9", 277.690, 25.0], ["M9", 277.690, 31.0],
    ["M9", 284.830, 19.0], ["M9", 284.830, 25.0], ["M9", 284.830, 31.0], ["M9", 291.970, 19.0],
    ["M9", 291.970, 25.0], ["M9", 291.970, 31.0], ["M9", 277.690, 69.0], ["M9", 277.690, 75.0],
    ["M9", 277.690, 81.0], ["M9", 284.830, 69.0], ["M9", 284.830, 75.0], ["M9", 284.830, 81.0],
    ["M9", 291.970, 69.0], ["M9", 291.970, 75.0], ["M9", 291.970, 81.0], ["M9", 277.690, 119.0],
    ["M9", 277.690, 125.0], ["M9", 277.690, 131.0], ["M9", 284.830, 119.0], ["M9", 284.830, 125.0],
    ["M9", 284.830, 131.0], ["M9", 291.970, 119.0], ["M9", 291.970, 125.0], ["M9", 291.970, 131.0],
    ["M9", 277.690, 169.0], ["M9", 277.690, 175.0], ["M9", 277.690, 181.0], ["M9", 284.830, 169.0],
    ["M9", 284.830, 175.0], ["M9", 284.830, 181.0], ["M9", 291.970, 169.0], ["M9", 291.970, 175.0],
    ["M9", 291.970, 181.0], ["M9", 277.690, 219.0], ["M9", 277.690, 225.0], ["M9", 277.690, 231.0],
    ["M9", 284.830, 219.0], ["M9", 284.830, 225.0], ["M9", 284.830, 231.0], ["M9", 291.970, 219.0],
    ["M9", 291.970, 225.0], ["M9", 291.970, 231.0], ["M9", 327.670, 19.0], ["M9", 327.670, 25.0],
    ["M9", 327.670, 31.0], ["M9", 334.810, 19.0], ["M9", 334.810, 25.0], ["M9", 334.810, 31.0],
    ["M9", 341.950, 19.0], ["M9", 341.950, 25.0], ["M9", 341.950, 31.0], ["M9", 327.670, 69.0],
    ["M9", 327.670, 75.0], ["M9", 327.670, 81.0], ["M9", 334.810, 69.0], ["M9", 334.810, 75.0],
    ["M9", 334.810, 81.0], ["M9", 341.950, 69.0], ["M9", 341.950, 75.0], ["M9", 341.950, 81.0],
    ["M9", 327.670, 119.0], ["M9", 327.670, 125.0], ["M9", 327.670, 131.0], ["M9", 334.810, 119.0],
    ["M9", 334.810, 125.0], ["M9", 334.810, 131.0], ["M9", 341.950, 119.0], ["M9", 341.950, 125.0],
    ["M9", 341.950, 131.0], ["M9", 327.670, 169.0], ["M9", 327.670, 175.0], ["M9", 327.670, 181.0],
    ["M9", 334.810, 169.0], ["M9", 334.810, 175.0], ["M9", 334.810, 181.0], ["M9", 341.950, 169.0],
    ["M9", 341.950, 175.0], ["M9", 341.950, 181.0], ["M9", 327.670, 219.0], ["M9", 327.670, 225.0],
    ["M9", 327.670, 231.0], ["M9", 334.810, 219.0], ["M9", 334.810, 225.0], ["M9", 334.810, 231.0],
    ["M9", 341.950, 219.0], ["M9", 341.950, 225.0], ["M9", 341.950, 231.0], ["M9", 377.650, 19.0],
    ["M9", 377.650, 25.0], ["M9", 377.650, 31.0], ["M9", 384.790, 19.0], ["M9", 384.790, 25.0],
    ["M9", 384.790, 31.0], ["M9", 391.930, 19.0], ["M9", 391.930, 25.0], ["M9", 391.930, 31.0],
    ["M9", 377.650, 69.0], ["M9", 377.650, 75.0], ["M9", 377.650, 81.0], ["M9", 384.790, 69.0],
    ["M9", 384.790, 75.0], ["M9", 384.790, 81.0], ["M9", 391.930, 69.0], ["M9", 391.930, 75.0],
    ["M9", 391.930, 81.0], ["M9", 377.650, 119.0], ["M9", 377.650, 125.0], ["M9", 377.650, 131.0],
    ["M9", 384.790, 119.0], ["M9", 384.790, 125.0], ["M9", 384.790, 131.0], ["M9", 391.930, 119.0],
    ["M9", 391.930, 125.0], ["M9", 391.930, 131.0], ["M9", 377.650, 169.0], ["M9", 377.650, 175.0],
    ["M9", 377.650, 181.0], ["M9", 384.790, 169.0], ["M9", 384.790, 175.0], ["M9", 384.790, 181.0],
    ["M9", 391.930, 169.0], ["M9", 391.930, 175.0], ["M9", 391.930, 181.0], ["M9", 377.650, 219.0],
    ["M9", 377.650, 225.0], ["M9", 377.650, 231.0], ["M9", 384.790, 219.0], ["M9", 384.790, 225.0],
    ["M9", 384.790, 231.0], ["M9", 391.930, 219.0], ["M9", 391.930, 225.0], ["M9", 391.930, 231.0],
    ["M9", 427.630, 19.0], ["M9", 427.630, 25.0], ["M9", 427.630, 31.0], ["M9", 434.770, 19.0],
    ["M9", 434.770, 25.0], ["M9", 434.770, 31.0], ["M9", 441.910, 19.0], ["M9", 441.910, 25.0],
    ["M9", 441.910, 31.0], ["M9", 427.630, 69.0], ["M9", 427.630, 75.0], ["M9", 427.630, 81.0],
    ["M9", 434.770, 69.0], ["M9", 434.770, 75.0], ["M9", 434.770, 81.0], ["M9", 441.910, 69.0],
    ["M9", 441.910, 75.0], ["M9", 441.910, 81.0], ["M9", 427.630, 119.0], ["M9", 427.630, 125.0],
    ["M9", 427.630, 131.0], ["M9", 434.770, 119.0], ["M9", 434.770, 125.0], ["M9", 434.770, 131.0],
    ["M9", 441.910, 119.0], ["M9", 441.910, 125.0], ["M9", 441.910, 131.0], ["M9", 427.630, 169.0],
    ["M9", 427.630, 175.0], ["M9", 427.630, 181.0], ["M9", 434.770, 169.0], ["M9", 434.770, 175.0],
    ["M9", 434.770, 181.0], ["M9", 441.910, 169.0], ["M9", 441.910, 175.0], ["M9", 441.910, 181.0],
    ["M9", 427.630, 219.0], ["M9", 427.630, 225.0], ["M9", 427.630, 231.0], ["M9", 434.770, 219.0],
    ["M9", 434.770, 225.0], ["M9", 434.770, 231.0], ["M9", 441.910, 219.0], ["M9", 441.910, 225.0],
    ["M9", 441.910, 231.0], ["M9", 477.610, 19.0], ["M9", 477.610, 25.0], ["M9", 477.610, 31.0],
    ["M9", 484.750, 19.0], ["M9", 484.750, 25.0], ["M9", 484.750, 31.0], ["M9", 491.890, 19.0],
    ["M9", 491.890, 25.0], ["M9", 491.890, 31.0], ["M9", 477.610, 69.0], ["M9", 477.610, 75.0],
    ["M9", 477.610, 81.0], ["M9", 484.750, 69.0], ["M9", 484.750, 75.0], ["M9", 484.750, 81.0],
    ["M9", 491.890, 69.0], ["M9", 491.890, 75.0], ["M9", 491.890, 81.0], ["M9", 477.610, 119.0],
    ["M9", 477.610, 125.0], ["M9", 477.610, 131.0], ["M9", 484.750, 119.0], ["M9", 484.750, 125.0],
    ["M9", 484.750, 131.0], ["M9", 491.890, 119.0], ["M9", 491.890, 125.0], ["M9", 491.890, 131.0],
    ["M9", 477.610, 169.0], ["M9", 477.610, 175.0], ["M9", 477.610, 181.0], ["M9", 484.750, 169.0],
    ["M9", 484.750, 175.0], ["M9", 484.750, 181.0], ["M9", 491.890, 169.0], ["M9", 491.890, 175.0],
    ["M9", 491.890, 181.0], ["M9", 477.610, 219.0], ["M9", 477.610, 225.0], ["M9", 477.610, 231.0],
    ["M9", 484.750, 219.0], ["M9", 484.750, 225.0], ["M9", 484.750, 231.0], ["M9", 491.890, 219.0],
    ["M9", 491.890, 225.0], ["M9", 491.890, 231.0], ["M9", 527.590, 19.0], ["M9", 527.590, 25.0],
    ["M9", 527.590, 31.0], ["M9", 534.730, 19.0], ["M9", 534.730, 25.0], ["M9", 534.730, 31.0],
    ["M9", 541.870, 19.0], ["M9", 541.870, 25.0], ["M9", 541.870, 31.0], ["M9", 527.590, 69.0],
    ["M9", 527.590, 75.0], ["M9", 527.590, 81.0], ["M9", 534.730, 69.0], ["M9", 534.730, 75.0],
    ["M9", 534.730, 81.0], ["M9", 541.870, 69.0], ["M9", 541.870, 75.0], ["M9", 541.870, 81.0],
    ["M9", 527.590, 119.0], ["M9", 527.590, 125.0], ["M9", 527.590, 131.0], ["M9", 534.730, 119.0],
    ["M9", 534.730, 125.0], ["M9", 534.730, 131.0], ["M9", 541.870, 119.0], ["M9", 541.870, 125.0],
    ["M9", 541.870, 131.0], ["M9", 527.590, 169.0], ["M9", 527.590, 175.0], ["M9", 527.590, 181.0],
    ["M9", 534.730, 169.0], ["M9", 534.730, 175.0], ["M9", 534.730, 181.0], ["M9", 541.870, 169.0],
    ["M9", 541.870, 175.0], ["M9", 541.870, 181.0], ["M9", 527.590, 219.0], ["M9", 527.590, 225.0],
    ["M9", 527.590, 231.0], ["M9", 534.730, 219.0], ["M9", 534.730, 225.0], ["M9", 534.730, 231.0],
    ["M9", 541.870, 219.0], ["M9", 541.870, 225.0], ["M9", 541.870, 231.0],
]
sources.VSS = [
    ["M9", 2.800, 19.0], ["M9", 2.800, 25.0], ["M9", 2.800, 31.0], ["M9", 9.940, 19.0],
    ["M9", 9.940, 25.0], ["M9", 9.940, 31.0], ["M9", 17.080, 19.0], ["M9", 17.080, 25.0],
    ["M9", 17.080, 31.0], ["M9", 2.800, 69.0], ["M9", 2.800, 75.0], ["M9", 2.800, 81.0],
    ["M9", 9.940, 69.0], ["M9", 9.940, 75.0], ["M9", 9.940, 81.0], ["M9", 17.080, 69.0],
    ["M9", 17.080, 75.0], ["M9", 17.080, 81.0], ["M9", 2.800, 119.0], ["M9", 2.800, 125.0],
    ["M9", 2.800, 131.0], ["M9", 9.940, 119.0], ["M9", 9.940, 125.0], ["M9", 9.940, 131.0],
    ["M9", 17.080, 119.0], ["M9", 17.080, 125.0], ["M9", 17.080, 131.0], ["M9", 2.800, 169.0],
    ["M9", 2.800, 175.0], ["M9", 2.800, 181.0], ["M9", 9.940, 169.0], ["M9", 9.940, 175.0],
    ["M9", 9.940, 181.0], ["M9", 17.080, 169.0], ["M9", 17.080, 175.0], ["M9", 17.080, 181.0],
    ["M9", 2.800, 219.0], ["M9", 2.800, 225.0], ["M9", 2.800, 231.0], ["M9", 9.940, 219.0],
    ["M9", 9.940, 225.0], ["M9", 9.940, 231.0], ["M9", 17.080, 219.0], ["M9", 17.080, 225.0],
    ["M9", 17.080, 231.0], ["M9", 52.780, 19.0], ["M9", 52.780, 25.0], ["M9", 52.780, 31.0],
    ["M9", 59.920, 19.0], ["M9", 59.920, 25.0], ["M9", 59.920, 31.0], ["M9", 67.060, 19.0],
    ["M9", 67.060, 25.0], ["M9", 67.060, 31.0], ["M9", 52.780, 69.0], ["M9", 52.780, 75.0],
    ["M9", 52.780, 81.0], ["M9", 59.920, 69.0], ["M9", 59.920, 75.0], ["M9", 59.920, 81.0],
    ["M9", 67.060, 69.0], ["M9", 67.060, 75.0], ["M9", 67.060, 81.0], ["M9", 52.780, 119.0],
    ["M9", 52.780, 125.0], ["M9", 52.780, 131.0], ["M9", 59.920, 119.0], ["M9", 59.920, 125.0],
    ["M9", 59.920, 131.0], ["M9", 67.060, 119.0], ["M9", 67.060, 125.0], ["M9", 67.060, 131.0],
    ["M9", 52.780, 169.0], ["M9", 52.780, 175.0], ["M9", 52.780, 181.0], ["M9", 59.920, 169.0],
    ["M9", 59.920, 175.0], ["M9", 59.920, 181.0], ["M9", 67.060, 169.0], ["M9", 67.060, 175.0],
    ["M9", 67.060, 181.0], ["M9", 52.780, 219.0], ["M9", 52.780, 225.0], ["M9", 52.780, 231.0],
    ["M9", 59.920, 219.0], ["M9", 59.920, 225.0], ["M9", 59.920, 231.0], ["M9", 67.060, 219.0],
    ["M9", 67.060, 225.0], ["M9", 67.060, 231.0], ["M9", 102.760, 19.0], ["M9", 102.760, 25.0],
    ["M9", 102.760, 31.0], ["M9", 109.900, 19.0], ["M9", 109.900, 25.0], ["M9", 109.900, 31.0],
    ["M9", 117.040, 19.0], ["M9", 117.040, 25.0], ["M9", 117.040, 31.0], ["M9", 102.760, 69.0],
    ["M9", 102.760, 75.0], ["M9", 102.760, 81.0], ["M9", 109.900, 69.0], ["M9", 109.900, 75.0],
    ["M9", 109.900, 81.0], ["M9", 117.040, 69.0], ["M9", 117.040, 75.0], ["M9", 117.040, 81.0],
    ["M9", 102.760, 119.0], ["M9", 102.760, 125.0], ["M9", 102.760, 131.0], ["M9", 109.900, 119.0],
    ["M9", 109.900, 125.0], ["M9", 109.900, 131.0], ["M9", 117.040, 119.0], ["M9", 117.040, 125.0],
    ["M9", 117.040, 131.0], ["M9", 102.760, 169.0], ["M9", 102.760, 175.0], ["M9", 102.760, 181.0],
    ["M9", 109.900, 169.0], ["M9", 109.900, 175.0], ["M9", 109.900, 181.0], ["M9", 117.040, 169.0],
    ["M9", 117.040, 175.0], ["M9", 117.040, 181.0], ["M9", 102.760, 219.0], ["M9", 102.760, 225.0],
    ["M9", 102.760, 231.0], ["M9", 109.900, 219.0], ["M9", 109.900, 225.0], ["M9", 109.900, 231.0],
    ["M9", 117.040, 219.0], ["M9", 117.040, 225.0], ["M9", 117.040, 231.0], ["M9", 152.740, 19.0],
    ["M9", 152.740, 25.0], ["M9", 152.740, 31.0], ["M9", 159.880, 19.0], ["M9", 159.880, 25.0],
    ["M9", 159.880, 31.0], ["M9", 167.020, 19.0], ["M9", 167.020, 25.0], ["M9", 167.020, 31.0],
    ["M9", 152.740, 69.0], ["M9", 152.740, 75.0], ["M9", 152.740, 81.0], ["M9", 159.880, 69.0],
    ["M9", 159.880, 75.0], ["M9", 159.880, 81.0], ["M9", 167.020, 69.0], ["M9", 167.020, 75.0],
    ["M9", 167.020, 81.0], ["M9", 152.740, 119.0], ["M9", 152.740, 125.0], ["M9", 152.740, 131.0],
    ["M9", 159.880, 119.0], ["M9", 159.880, 125.0], ["M9", 159.880, 131.0], ["M9", 167.020, 119.0],
    ["M9", 167.020, 125.0], ["M9", 167.020, 131.0], ["M9", 152.740, 169.0], ["M9", 152.740, 175.0],
    ["M9", 152.740, 181.0], ["M9", 159.880, 169.0], ["M9", 159.880, 175.0], ["M9", 159.880, 181.0],
    ["M9", 167.020, 169.0], ["M9", 167.020, 175.0], ["M9", 167.020, 181.0], ["M9", 152.740, 219.0],
    ["M9", 152.740, 225.0], ["M9", 152.740, 231.0], ["M9", 159.880, 219.0], ["M9", 159.880, 225.0],
    ["M9", 159.880, 231.0], ["M9", 167.020, 219.0], ["M9", 167.020, 225.0], ["M9", 167.020, 231.0],
    ["M9", 202.720, 19.0], ["M9", 202.720, 25.0], ["M9", 202.720, 31.0], ["M9", 209.860, 19.0],
    ["M9", 209.860, 25.0], ["M9", 209.860, 31.0], ["M9", 217.000, 19.0], ["M9", 217.000, 25.0],
    ["M9", 217.000, 31.0], ["M9", 202.720, 69.0], ["M9", 202.720, 75.0], ["M9", 202.720, 81.0],
    ["M9", 209.860, 69.0], ["M9", 209.860, 75.0], ["M9", 209.860, 81.0], ["M9", 217.000, 69.0],
    ["M9", 217.000, 75.0], ["M9", 217.000, 81.0], ["M9", 202.720, 119.0], ["M9", 202.720, 125.0],
    ["M9", 202.720, 131.0], ["M9", 209.860, 119.0], ["M9", 209.860, 125.0], ["M9", 209.860, 131.0],
    ["M9", 217.000, 119.0], ["M9", 217.000, 125.0], ["M9", 217.000, 131.0], ["M9", 202.720, 169.0],
    ["M9", 202.720, 175.0], ["M9", 202.720, 181.0], ["M9", 209.860, 169.0], ["M9", 209.860, 175.0],
    ["M9", 209.860, 181.0], ["M9", 217.000, 169.0], ["M9", 217.000, 175.0], ["M9", 217.000, 181.0],
    ["M9", 202.720, 219.0], ["M9", 202.720, 225.0], ["M9", 202.720, 231.0], ["M9", 209.860, 219.0],
    ["M9", 209.860, 225.0], ["M9", 209.860, 231.0], ["M9", 217.000, 219.0], ["M9", 217.000, 225.0],
    ["M9", 217.000, 231.0], ["M9", 252.700, 19.0], ["M9", 252.700, 25.0], ["M9", 252.700, 31.0],
    ["M9", 259.840, 19.0], ["M9", 259.840, 25.0], ["M9", 259.840, 31.0], ["M9", 266.980, 19.0],
    ["M9", 266.980, 25.0], ["M9", 266.980, 31.0], ["M9", 252.700, 69.0], ["M9", 252.700, 75.0],
    ["M9", 252.700, 81.0], ["M9", 259.840, 69.0], ["M9", 259.840, 75.0], ["M9", 259.840, 81.0],
    ["M9", 266.980, 69.0], ["M9", 266.980, 75.0], ["M9", 266.980, 81.0], ["M9", 252.700, 119.0],
    ["M9", 252.700, 125.0], ["M9", 252.700, 131.0], ["M9", 259.840, 119.0], ["M9", 259.840, 125.0],
    ["M9", 259.840, 131.0], ["M9", 266.980, 119.0], ["M9", 266.980, 125.0], ["M9", 266.980, 131.0],
    ["M9", 252.700, 169.0], ["M9", 252.700, 175.0], ["M9", 252.700, 181.0], ["M9", 259.840, 169.0],
    ["M9", 259.840, 175.0], ["M9", 259.840, 181.0], ["M9", 266.980, 169.0], ["M9", 266.980, 175.0],
    ["M9", 266.980, 181.0], ["M9", 252.700, 219.0], ["M9", 252.700, 225.0], ["M9", 252.700, 231.0],
    ["M9", 259.840, 219.0], ["M9", 259.840, 225.0], ["M9", 259.840, 231.0], ["M9", 266.980, 219.0],
    ["M9", 266.980, 225.0], ["M9", 266.980, 231.0], ["M9", 302.680, 19.0], ["M9", 302.680, 25.0],
    ["M9", 302.680, 31.0], ["M9", 309.820, 19.0], ["M9", 309.820, 25.0], ["M9", 309.820, 31.0],
    ["M9", 316.960, 19.0], ["M9", 316.960, 25.0], ["M9", 316.960, 31.0], ["M9", 302.680, 69.0],
    ["M9", 302.680, 75.0], ["M9", 302.680, 81.0], ["M9", 309.820, 69.0], ["M9", 309.820, 75.0],
    ["M9", 309.820, 81.0], ["M9", 316.960, 69.0], ["M9", 316.960, 75.0], ["M9", 316.960, 81.0],
    ["M9", 302.680, 119.0], ["M9", 302.680, 125.0], ["M9", 302.680, 131.0], ["M9", 309.820, 119.0],
    ["M9", 309.820, 125.0], ["M9", 309.820, 131.0], ["M9", 316.960, 119.0], ["M9", 316.960, 125.0],
    ["M9", 316.960, 131.0], ["M9", 302.680, 169.0], ["M9", 302.680, 175.0], ["M9", 302.680, 181.0],
    ["M9", 309.820, 169.0], ["M9", 309.820, 175.0], ["M9", 309.820, 181.0], ["M9", 316.960, 169.0],
    ["M9", 316.960, 175.0], ["M9", 316.960, 181.0], ["M9", 302.680, 219.0], ["M9", 302.680, 225.0],
    ["M9", 302.680, 231.0], ["M9", 309.820, 219.0], ["M9", 309.820, 225.0], ["M9", 309.820, 231.0],
    ["M9", 316.960, 219.0], ["M9", 316.960, 225.0], ["M9", 316.960, 231.0], ["M9", 352.660, 19.0],
    ["M9", 352.660, 25.0], ["M9", 352.660, 31.0], ["M9", 359.800, 19.0], ["M9", 359.800, 25.0],
    ["M9", 359.800, 31.0], ["M9", 366.940, 19.0], ["M9", 366.940, 25.0], ["M9", 366.940, 31.0],
    ["M9", 352.660, 69.0], ["M9", 352.660, 75.0], ["M9", 352.660, 81.0], ["M9", 359.800, 69.0],
    ["M9", 359.800, 75.0], ["M9", 359.800, 81.0], ["M9", 366.940, 69.0], ["M9", 366.940, 75.0],
    ["M9", 366.940, 81.0], ["M9", 352.660, 119.0], ["M9", 352.660, 125.0], ["M9", 352.660, 131.0],
    ["M9", 359.800, 119.0], ["M9", 359.800, 125.0], ["M9", 359.800, 131.0], ["M9", 366.940, 119.0],
    ["M9", 366.940, 125.0], ["M9", 366.940, 131.0], ["M9", 352.660, 169.0], ["M9", 352.660, 175.0],
    ["M9", 352.660, 181.0], ["M9", 359.800, 169.0], ["M9", 359.800, 175.0], ["M9", 359.800, 181.0],
    ["M9", 366.940, 169.0], ["M9", 366.940, 175.0], ["M9", 366.940, 181.0], ["M9", 352.660, 219.0],
    ["M9", 352.660, 225.0], ["M9", 352.660, 231.0], ["M9", 359.800, 219.0], ["M9", 359.800, 225.0],
    ["M9", 359.800, 231.0], ["M9", 366.940, 219.0], ["M9", 366.940, 225.0], ["M9", 366.940, 231.0],
    ["M9", 402.640, 19.0], ["M9", 402.640, 25.0], ["M9", 402.640, 31.0], ["M9", 409.780, 19.0],
    ["M9", 409.780, 25.0], ["M9", 409.780, 31.0], ["M9", 416.920, 19.0], ["M9", 416.920, 25.0],
    ["M9", 416.920, 31.0], ["M9", 402.640, 69.0], ["M9", 402.640, 75.0], ["M9", 402.640, 81.0],
    ["M9", 409.780, 69.0], ["M9", 409.780, 75.0], ["M9", 409.780, 81.0], ["M9", 416.920, 69.0],
    ["M9", 416.920, 75.0], ["M9", 416.920, 81.0], ["M9", 402.640, 119.0], ["M9", 402.640, 125.0],
    ["M9", 402.640, 131.0], ["M9", 409.780, 119.0], ["M9", 409.780, 125.0], ["M9", 409.780, 131.0],
    ["M9", 416.920, 119.0], ["M9", 416.920, 125.0], ["M9", 416.920, 131.0], ["M9", 402.640, 169.0],
    ["M9", 402.640, 175.0], ["M9", 402.640, 181.0], ["M9", 409.780, 169.0], ["M9", 409.780, 175.0],
    ["M9", 409.780, 181.0], ["M9", 416.920, 169.0], ["M9", 416.920, 175.0], ["M9", 416.920, 181.0],
    ["M9", 402.640, 219.0], ["M9", 402.640, 225.0], ["M9", 402.640, 231.0], ["M9", 409.780, 219.0],
    ["M9", 409.780, 225.0], ["M9", 409.780, 231.0], ["M9", 416.920, 219.0], ["M9", 416.920, 225.0],
    ["M9", 416.920, 231.0], ["M9", 452.620, 19.0], ["M9", 452.620, 25.0], ["M9", 452.620, 31.0],
    ["M9", 459.760, 19.0], ["M9", 459.760, 25.0], ["M9", 459.760, 31.0], ["M9", 466.900, 19.0],
    ["M9", 466.900, 25.0], ["M9", 466.900, 31.0], ["M9", 452.620, 69.0], ["M9", 452.620, 75.0],
    ["M9", 452.620, 81.0], ["M9", 459.760, 69.0], ["M9", 459.760, 75.0], ["M9", 459.760, 81.0],
    ["M9", 466.900, 69.0], ["M9", 466.900, 75.0], ["M9", 466.900, 81.0], ["M9", 452.620, 119.0],
    ["M9", 452.620, 125.0], ["M9", 452.620, 131.0], ["M9", 459.760, 119.0], ["M9", 459.760, 125.0],
    ["M9", 459.760, 131.0], ["M9", 466.900, 119.0], ["M9", 466.900, 125.0], ["M9", 466.900, 131.0],
    ["M9", 452.620, 169.0], ["M9", 452.620, 175.0], ["M9", 452.620, 181.0], ["M9", 459.760, 169.0],
    ["M9", 459.760, 175.0], ["M9", 459.760, 181.0], ["M9", 466.900, 169.0], ["M9", 466.900, 175.0],
    ["M9", 466.900, 181.0], ["M9", 452.620, 219.0], ["M9", 452.620, 225.0], ["M9", 452.620, 231.0],
    ["M9", 459.760, 219.0], ["M9", 459.760, 225.0], ["M9", 459.760, 231.0], ["M9", 466.900, 219.0],
    ["M9", 466.900, 225.0], ["M9", 466.900, 231.0], ["M9", 502.600, 19.0], ["M9", 502.600, 25.0],
    ["M9", 502.600, 31.0], ["M9", 509.740, 19.0], ["M9", 509.740, 25.0], ["M9", 509.740, 31.0],
    ["M9", 516.880, 19.0], ["M9", 516.880, 25.0], ["M9", 516.880, 31.0], ["M9", 502.600, 69.0],
    ["M9", 502.600, 75.0], ["M9", 502.600, 81.0], ["M9", 509.740, 69.0], ["M9", 509.740, 75.0],
    ["M9", 509.740, 81.0], ["M9", 516.880, 69.0], ["M9", 516.880, 75.0], ["M9", 516.880, 81.0],
    ["M9", 502.600, 119.0], ["M9", 502.600, 125.0], ["M9", 502.600, 131.0], ["M9", 509.740, 119.0],
    ["M9", 509.740, 125.0], ["M9", 509.740, 131.0], ["M9", 516.880, 119.0], ["M9", 516.880, 125.0],
    ["M9", 516.880, 131.0], ["M9", 502.600, 169.0], ["M9", 502.600, 175.0], ["M9", 502.600, 181.0],
    ["M9", 509.740, 169.0], ["M9", 509.740, 175.0], ["M9", 509.740, 181.0], ["M9", 516.880, 169.0],
    ["M9", 516.880, 175.0], ["M9", 516.880, 181.0], ["M9", 502.600, 219.0], ["M9", 502.600, 225.0],
    ["M9", 502.600, 231.0], ["M9", 509.740, 219.0], ["M9", 509.740, 225.0], ["M9", 509.740, 231.0],
    ["M9", 516.880, 219.0], ["M9", 516.880, 225.0], ["M9", 516.880, 231.0], ["M9", 552.580, 19.0],
    ["M9", 552.580, 25.0], ["M9", 552.580, 31.0], ["M9", 559.720, 19.0], ["M9", 559.720, 25.0],
    ["M9", 559.720, 31.0], ["M9", 566.860, 19.0], ["M9", 566.860, 25.0], ["M9", 566.860, 31.0],
    ["M9", 552.580, 69.0], ["M9", 552.580, 75.0], ["M9", 552.580, 81.0], ["M9", 559.720, 69.0],
    ["M9", 559.720, 75.0], ["M9", 559.720, 81.0], ["M9", 566.860, 69.0], ["M9", 566.860, 75.0],
    ["M9", 566.860, 81.0], ["M9", 552.580, 119.0], ["M9", 552.580, 125.0], ["M9", 552.580, 131.0],
    ["M9", 559.720, 119.0], ["M9", 559.720, 125.0], ["M9", 559.720, 131.0], ["M9", 566.860, 119.0],
    ["M9", 566.860, 125.0], ["M9", 566.860, 131.0], ["M9", 552.580, 169.0], ["M9", 552.580, 175.0],
    ["M9", 552.580, 181.0], ["M9", 559.720, 169.0], ["M9", 559.720, 175.0], ["M9", 559.720, 181.0],
    ["M9", 566.860, 169.0], ["M9", 566.860, 175.0], ["M9", 566.860, 181.0], ["M9", 552.580, 219.0],
    ["M9", 552.580, 225.0], ["M9", 552.580, 231.0], ["M9", 559.720, 219.0], ["M9", 559.720, 225.0],
    ["M9", 559.720, 231.0], ["M9", 566.860, 219.0], ["M9", 566.860, 225.0], ["M9", 566.860, 231.0],
]
