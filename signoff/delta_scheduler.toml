include = "signoff/delta_scheduler.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/delta_scheduler/synth.v"
odb = "build/delta_scheduler/final.odb"
gds = "build/delta_scheduler/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[fault]]
patch = "tests/faults/egress_valid_no_reset.patch"
command = "tests/reset_xcheck/run.sh"
says = "RESET XCHECK FAIL"

[[allow]]
what = "latch"
names = ["scan_lockup_3"]
reason = "lockup latch where scan chain 3 passes from the pclk flops to the clk flops"
