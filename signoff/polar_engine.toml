include = "signoff/polar_engine.limits.toml"
design = "designs/polar_engine.json"

[files]
synth = "build/polar_engine/results/asap7/polar_engine/base/1_2_yosys.v"
odb = "build/polar_engine/results/asap7/polar_engine/final/6_final.odb"
gds = "build/polar_engine/results/asap7/polar_engine/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/polar_engine.sdc"]
vars = { SIGNOFF_SDC_MODE = "func" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/polar_engine.sdc"]
vars = { SIGNOFF_SDC_MODE = "scan_shift" }

# Engine port budgets, ours to set: 50% in and out of the core clock
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the engine's clock gates open on scan_en, which the top's test gates hold low outside test mode, and the engine has no reset synchronizer; the port is kept so that its test interface matches the top's"

# Release 1.1: power on the workload run at SS after clock gating (48.4 mW in release 1.0)
[[goal]]
figure = "power_mw"
max = 26
