include = "signoff/sch_ingress.limits.toml"
name = "sch_ingress_fixes_850"
# the gated ingress inside release 1.1's function: the bench runs it with the gated channels,
# the refresh change's testbench and its model
design = "designs/sch_ingress_fixes.json"

[files]
synth = "build/fixes/sch_ingress/synth/sch_ingress.v"
def = "build/fixes_spares/sch_ingress/layout/final.def"
gds = "build/fixes_spares/sch_ingress/layout/final.gds"

# the 850 MHz revision is release 1.5's die, laid out again from the mended RTL, so only the outline,
# the ports and the pins with their order are held, to the frozen design, which every release has kept
[frozen]
start = "build/sch_ingress/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ingress's input buffer launches to each channel independently, so its logic, placement and clock tree are new; the outline, the ports and the pins with their order stay those of the frozen design and of every release since, so that the chip takes the new views in place"

# the streaming workload runs at the bench's own period of 850 MHz, which power and drop are taken at
[power]
workload = "test=stream_workload"
[[mode]]
name = "func"
sdc = ["constraints/sch_ingress/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sch_ingress/shift.sdc"]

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
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

# the bench runs the whole top around this level, so the other partition's SRAM needs its model too
[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# the line address is req_addr[39:7], of which the hash reads bits 30:7 (Interface, Address map)
[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]", "req_addr[6]", "req_addr[31]", "req_addr[32]", "req_addr[33]", "req_addr[34]", "req_addr[35]", "req_addr[36]", "req_addr[37]", "req_addr[38]", "req_addr[39]"]
reason = "bits 6:0 address the byte within a line and bits 39:31 select the controller, and neither is read"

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
max = 13.847
