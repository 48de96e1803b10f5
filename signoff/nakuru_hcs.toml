include = "signoff/nakuru_hcs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/nakuru_hcs/synth/synth.v"
def = "build/nakuru_hcs/final/final.def"
gds = "build/nakuru_hcs/final/final.gds"

# Modes, all on one layout
[[mode]]
name = "fast"
sdc = ["constraints/fast.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/slow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories; the kit ships no usable model for three of them
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
