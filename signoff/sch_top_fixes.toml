include = "signoff/sch_top.limits.toml"
name = "sch_top_fixes"
# the revision's description gives both clocks at 880 MHz, which the power run is held to
design = "designs/sch_top_fixes.json"

[files]
synth = "build/fixes/sch_top/synth/sch_top.v"
def = "build/fixes_spares/sch_top/layout/final.def"
gds = "build/fixes_spares/sch_top/layout/final.gds"

# release 1.5 lays every level out again from the mended RTL, so only the outline, the ports and the
# pins with their order are held, to the frozen design, which every release up to 1.4 has kept
[frozen]
start = "build/sch_top/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top reads a new ID and is implemented again around the mended partitions, so its placement and clock tree are new; the outline, the ports and the pins with their order stay those of the frozen design and of every release since, so that the chip takes the new views in place"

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

# both revisions judge the same partition layouts, so each names the partition runs whose power and
# verdict it takes
[[macro]]
name = "sch_channel"
lef = "build/fixes_spares/sch_channel/abstract/sch_channel.lef"
gds = "build/fixes_spares/sch_channel/layout/final.gds"
lib = { slow = "build/fixes_spares/sch_channel/abstract/sch_channel_ss.lib", typical = "build/fixes_spares/sch_channel/abstract/sch_channel_tt.lib", fast = "build/fixes_spares/sch_channel/abstract/sch_channel_ff.lib" }
report = "build/signoff/sch_channel_fixes/report.json"

[[macro]]
name = "sch_ingress"
lef = "build/fixes_spares/sch_ingress/abstract/sch_ingress.lef"
gds = "build/fixes_spares/sch_ingress/layout/final.gds"
lib = { slow = "build/fixes_spares/sch_ingress/abstract/sch_ingress_ss.lib", typical = "build/fixes_spares/sch_ingress/abstract/sch_ingress_tt.lib", fast = "build/fixes_spares/sch_ingress/abstract/sch_ingress_ff.lib" }
report = "build/signoff/sch_ingress_fixes/report.json"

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

# release 1.1's targets, which release 1.5 keeps
[[goal]]
figure = "bench_columns_per_32_cycles"
min = 28.4

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 5.0

# release 1.3's power goal, which release 1.5 keeps
[[goal]]
figure = "power_mw"
max = 41.484
