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

# The finder reads only tag, superlayer and phi of a hit word, and no
# writable register holds more than 28 bits (Interface, sections Hit word
# and Registers), so these inputs drive nothing.
[[allow]]
what = "unread_input"
names = [
    "hit0_data[0]", "hit0_data[1]", "hit0_data[2]", "hit0_data[3]",
    "hit0_data[4]", "hit0_data[5]", "hit0_data[6]", "hit0_data[7]",
    "hit0_data[8]", "hit0_data[9]", "hit0_data[10]", "hit0_data[11]",
    "hit0_data[12]", "hit0_data[13]", "hit0_data[14]", "hit0_data[15]",
    "hit0_data[16]", "hit1_data[0]", "hit1_data[1]", "hit1_data[2]",
    "hit1_data[3]", "hit1_data[4]", "hit1_data[5]", "hit1_data[6]",
    "hit1_data[7]", "hit1_data[8]", "hit1_data[9]", "hit1_data[10]",
    "hit1_data[11]", "hit1_data[12]", "hit1_data[13]", "hit1_data[14]",
    "hit1_data[15]", "hit1_data[16]", "s_axi_wdata[28]", "s_axi_wdata[29]",
    "s_axi_wdata[30]", "s_axi_wdata[31]",
]
reason = "hit word bits 16:0 (priority, left/right, drift time) are not used by the vote, and write data bits 31:28 fall outside every writable register"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and reach only the clear pins of reset synchronizers; the AXI readies take the core reset from its synchronizer through two axi_clk flops without a clear, a timed path between the two synchronous clocks"

# The partitions' scan inputs, tied low in the RTL, join the chains in the
# layout. With scan_en low the partitions ignore them, so they are held at
# the RTL's value for the comparison.
[[inserted]]
hold = { scan_en = 0, "u_sector*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan, and the chains through them and the partitions' scan inputs are stitched after global placement"

# Release 1.1: the workload power (TT) after the clock gating, against
# 845.3 mW in release 1.0
[[goal]]
figure = "power_mw"
max = 610
