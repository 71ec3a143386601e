include = ["signoff/delta_scheduler.limits.toml", "signoff/delta_scheduler.power.toml"]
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

[[rebuilt]]
committed = "views/delta_scheduler.lef"
built = "build/delta_scheduler/views/delta_scheduler.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/delta_scheduler/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/delta_scheduler/views/*.sdc"

[[rebuilt]]
committed = "views/delta_scheduler_scan.txt"
built = "build/delta_scheduler/views/delta_scheduler_scan.txt"

[[rebuilt]]
committed = "views/manifest.txt"
built = "build/delta_scheduler/views/manifest.txt"

[[fault]]
patch = "tests/faults/egress_valid_no_reset.patch"
command = "tests/reset_xcheck/run.sh"
says = "RESET XCHECK FAIL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the scan chain that holds the pclk flops passes from them to the clk flops; the stitcher names it by that chain, which follows the flops' placement (chain 4 in run W1)"

[[allow]]
what = "constant_output"
names = ["egress*_data[1]", "egress*_data[2]", "egress*_data[11]", "egress*_data[12]", "egress*_data[13]", "egress*_data[14]", "egress*_data[15]"]
reason = "an egress port carries only its own two banks, so the bank bits above the lowest are the port number, and the vertex ID is padded from 11 to 16 bits with zeros"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "ingress*_data[11]", "ingress*_data[12]", "ingress*_data[13]", "ingress*_data[14]", "ingress*_data[15]"]
reason = "registers are word aligned, and the ingress vertex ID is padded from 11 to 16 bits"

[[retimed]]
registers = ["u_drain.check_queue*"]
reason = "synthesis keeps each drain check queue's rows as one wide register, so the bits of the later rows carry the first row's name"

[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "core_active"]
reason = "the APB and core domains hand CONFIG and counter reads over by a four-phase request and acknowledge, and the core's active flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
reason = "the core reset enters its two-stage reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage"]
reason = "the APB reset enters its two-stage reset synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from = ["request_index", "request_write", "request_data"]
reason = "held by the APB side from the rise of request until its acknowledge returns; the core samples them only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["response_data", "response_error"]
reason = "held by the core from its acknowledge until the request falls; the APB side reads them only after its synchronized acknowledge"

[[extra_bench]]
top = "delta_scheduler_rate_tb"
files = ["tb/models/fakeram_256x64.v", "tb/models/fakeram_256x128.v", "model/scheduler_model.sv", "tb/delta_scheduler_tb.sv", "tests/rate_monitor/delta_scheduler_rate_tb.sv"]
inc = ["tb"]
plusargs = ["+test=workload", "+test=throughput"]
