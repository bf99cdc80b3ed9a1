include = "signoff/htf_sector.limits.toml"
design = "designs/htf_sector.json"

[files]
synth = "build/htf_sector/1_synth.v"
def = "build/htf_sector/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/htf_sector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htf_sector.shift.sdc"]

# The top's wire (400 um at most, buffered) and the far register take 0.50 ns; ports are registered inside.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The tester's shift budget, as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The kit's register-file models have other ports than the LEF.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
