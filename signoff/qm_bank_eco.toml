include = "signoff/qm_bank.limits.toml"
design = "designs/qm_bank_eco.json"

[files]
synth = "build/qm_bank_eco/synth/qm_bank.v"
def = "build/qm_bank_eco/final/qm_bank.def"
gds = "build/qm_bank_eco/final/qm_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/qm_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/model/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode bypasses the reset synchronizers of the slice; the bank has a synchronous reset and no synchronizer, and keeps the port so that every bank has the interface's test ports"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched by location"

# port budgets of the bank: every input is registered at its pin and every output
# comes from a register, so 0.8 ns of each cycle is left to the top's wires
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the late change on the frozen bank: only new cells are placed, into free
# sites east of the state macro, and nothing of the frozen layout moves
[frozen]
start = "build/qm_bank/final/qm_bank.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the late change is an ECO on the signed-off bank, whose outline, pins, macros and placed cells stay as they are"

# under 2% of the bank's cells may be displaced: 2% of the frozen bank's
# 25,687 placed cells
[[goal]]
figure = "cells_moved"
max = 513
