include = "signoff/sch_top.limits.toml"
design = "design.json"

[files]
synth = "build/sch_top/synth/sch_top.v"
def = "build/sch_top/layout/final.def"
gds = "build/sch_top/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sch_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sch_top/shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "sch_channel"
lef = "build/sch_channel/abstract/sch_channel.lef"
gds = "build/sch_channel/layout/final.gds"
lib = { slow = "build/sch_channel/abstract/sch_channel_ss.lib", typical = "build/sch_channel/abstract/sch_channel_tt.lib", fast = "build/sch_channel/abstract/sch_channel_ff.lib" }

[[macro]]
name = "sch_ingress"
lef = "build/sch_ingress/abstract/sch_ingress.lef"
gds = "build/sch_ingress/layout/final.gds"
lib = { slow = "build/sch_ingress/abstract/sch_ingress_ss.lib", typical = "build/sch_ingress/abstract/sch_ingress_tt.lib", fast = "build/sch_ingress/abstract/sch_ingress_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset of the clk domain, sampled as a level by two flops of clk"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset of the cfg_clk domain, sampled as a level by two flops of cfg_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift mode every flop takes its scan input, so the reset reaches the synchronizers' first stage through a scan mux"
