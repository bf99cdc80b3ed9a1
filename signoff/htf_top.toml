include = "signoff/htf_top.limits.toml"
design = "designs/htf_top.json"

# axi_clk is clk divided by two outside the block, with aligned rising edges.
related_clocks = [["clk", "axi_clk"]]

[vars]
views = "build/views"

# The layout tools' .odb is not OpenROAD's, so the final DEF stands for it.
[files]
synth = "build/htf_top/1_synth.v"
def = "build/htf_top/6_finish.def"
gds = "build/htf_top/6_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/htf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htf_top.shift.sdc"]

# The partition, by the views and the GDS of its final layout. Its decks
# are taken from the partition's own whole run.
[[macro]]
name = "htf_sector"
lef = "$views/htf_sector.lef"
lib = { slow = "$views/htf_sector_SS.lib", typical = "$views/htf_sector_TT.lib", fast = "$views/htf_sector_FF.lib" }
gds = "build/htf_sector/6_finish.gds"
report = "build/signoff_runs/sector_full/report.json"

# The kit's register-file models have other ports than the LEF.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and enter through reset synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan, and the chains through them and the partitions are stitched after global placement"
