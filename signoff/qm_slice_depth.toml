include = "signoff/qm_slice.limits.toml"
name = "qm_slice-depth$depth"
# the top's sources and bench at another request queue depth, written by
# make function-depth4 and function-depth16
design = "build/designs/qm_slice_depth$depth.json"

[vars]
depth = "4"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]
