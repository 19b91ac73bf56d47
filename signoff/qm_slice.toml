include = "signoff/qm_slice.limits.toml"
design = "design.json"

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
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "qm_bank"
lef = "build/qm_bank/views/qm_bank.lef"
gds = "build/qm_bank/final/qm_bank.gds"
lib = { slow = "build/qm_bank/views/qm_bank_SS.lib", typical = "build/qm_bank/views/qm_bank_TT.lib", fast = "build/qm_bank/views/qm_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched by location"
