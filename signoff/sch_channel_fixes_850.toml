include = "signoff/sch_channel.limits.toml"
name = "sch_channel_fixes_850"
design = "designs/sch_channel_fixes.json"

[files]
synth = "build/fixes/sch_channel/synth/sch_channel.v"
def = "build/fixes_spares/sch_channel/layout/final.def"
gds = "build/fixes_spares/sch_channel/layout/final.gds"

# the 850 MHz revision is release 1.5's die, laid out again from the mended RTL, so only the outline,
# the ports and the pins with their order are held, to the frozen design, which every release has kept
[frozen]
start = "build/sch_channel/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the channel's refresh order and count, its turn and waiting rules are mended in the RTL, so its logic, placement and clock tree are new; the outline, the ports and the pins with their order stay those of the frozen design and of every release since, so that the chip takes the new views in place"

# the streaming workload runs at the bench's own period of 850 MHz, which power and drop are taken at
[power]
workload = "test=stream_workload"
[[mode]]
name = "func"
sdc = ["constraints/sch_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sch_channel/shift.sdc"]

# partition port budgets, as derived in the Port budgets document
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 75]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# the bench runs the whole top around this level, so the other partition's SRAM needs its model too
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

# the batch counter compares five bits, enough for the queue depth of 29 (Interface, Registers)
[[allow]]
what = "unread_input"
names = ["cfg_wm_high[5]", "cfg_wm_low[5]"]
reason = "the write count reaches at most the queue depth of 29, so bit 5 of each watermark is never read; release 1.4 limits the watermarks to 29 and 28 in the top, which drives bit 5 at 0, and earlier releases do not support values above 29"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# release 1.1's targets, which release 1.5 keeps: the streaming throughput of the staggered
# refresh and the row-hit latency
[[goal]]
figure = "bench_columns_per_32_cycles"
min = 28.4

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 5.0

# release 1.3's power goal, set at 880 MHz, which the die keeps at 850 MHz as well
[[goal]]
figure = "power_mw"
max = 6.649
