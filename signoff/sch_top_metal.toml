include = "signoff/sch_top.limits.toml"
name = "sch_top_metal"
# the revision's description gives both clocks at 880 MHz, which the power run is held to
design = "designs/sch_top_metal.json"

[files]
synth = "build/metal/sch_top/synth/sch_top.v"
def = "build/metal/sch_top/layout/final.def"
gds = "build/metal/sch_top/layout/final.gds"

# release 1.4 changes release 1.3's routed top in its wire and via layers alone, with spare cells of the
# reserve. M1 is not held here: each new connection reaches its cell pin through a VIA12, whose bottom
# enclosure the layout counts as new M1, although it lies within the pin. The router draws no M1 wire,
# and the mask list (make mask-list) finds the merged M1 mask unchanged
[frozen]
start = "build/power_spares/sch_top/layout/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
reason = "the watermark limit and the new ID are a metal-only change of release 1.3: every cell, fill included, stands where it stood, and only the nets that the fix changes are routed again; the pins and the outline stay, so that the chip takes the new views in place"

# the streaming workload runs at the revision's period, which sign-off's power and drop are taken at
[power]
workload = "test=stream_workload +clock_ns=1.13636"
[[mode]]
name = "func"
sdc = ["constraints/sch_top/func_880.sdc"]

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
lef = "build/power_spares/sch_channel/abstract/sch_channel.lef"
gds = "build/power_spares/sch_channel/layout/final.gds"
lib = { slow = "build/power_spares/sch_channel/abstract/sch_channel_ss.lib", typical = "build/power_spares/sch_channel/abstract/sch_channel_tt.lib", fast = "build/power_spares/sch_channel/abstract/sch_channel_ff.lib" }

[[macro]]
name = "sch_ingress"
lef = "build/power_spares/sch_ingress/abstract/sch_ingress.lef"
gds = "build/power_spares/sch_ingress/layout/final.gds"
lib = { slow = "build/power_spares/sch_ingress/abstract/sch_ingress_ss.lib", typical = "build/power_spares/sch_ingress/abstract/sch_ingress_tt.lib", fast = "build/power_spares/sch_ingress/abstract/sch_ingress_ff.lib" }

# the register port ignores address bits 1 and 0, answers OKAY to everything, and has no writable
# field above bit 11 (Interface, AXI4-Lite register port and Registers)
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wstrb[2]", "axi_wstrb[3]",
         "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "address bits 1 and 0 are ignored, and no writable field is wider than 12 bits, so data bits 31 to 12 and the strobes of byte lanes 2 and 3 are never read"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every response is OKAY"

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

# the revision's clocks: the locked limits hold clk to the 850 MHz period, so these goals hold the
# periods that the revision's constraints give at 880 MHz and 440 MHz
[[goal]]
figure = "period_ns"
max = 1.13636

[[goal]]
figure = "period_clk_ns"
max = 1.13636

[[goal]]
figure = "period_cfg_clk_ns"
max = 2.27273

# release 1.1's targets, which release 1.3 keeps
[[goal]]
figure = "bench_columns_per_32_cycles"
min = 28.4

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 5.0

# release 1.3's power goal, which release 1.4 keeps
[[goal]]
figure = "power_mw"
max = 41.484
