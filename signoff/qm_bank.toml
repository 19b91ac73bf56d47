include = "signoff/qm_bank.limits.toml"
design = "designs/qm_bank.json"

[files]
synth = "build/qm_bank/synth/qm_bank.v"
def = "build/qm_bank/final/qm_bank.def"
gds = "build/qm_bank/final/qm_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/qm_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched by location"
