include = "signoff/sch_ingress.limits.toml"
design = "designs/sch_ingress.json"

[files]
synth = "build/sch_ingress/synth/sch_ingress.v"
def = "build/sch_ingress/layout/final.def"
gds = "build/sch_ingress/layout/final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
