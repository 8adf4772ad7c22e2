# ------------------------------------------------------------------------------
# sqs.toml
# Sign-off configuration of the flat sqs block
# ------------------------------------------------------------------------------

include = ["signoff/sqs.limits.toml", "signoff/sqs.bumps.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/sqs/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/sqs/base/6_final.odb"
gds   = "build/flow/results/asap7/sqs/base/6_final.gds"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The chains, their lockup latches and the scan-mode gate on the scan outputs
# are stitched into the placed database, so the RTL ties scan_out low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock to another"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/sqs_sram_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/sqs_sram_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/sqs_sram_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/sqs_sram_fault_pkg.sv", "tb/models/fakeram7_64x28.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sqs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sqs_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sqs_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/sqs_bist.sdc"]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.done"]
reason = "BIST done into the TAP through a two-stage sqs_sync"

# In shift mode the first stage of the start synchronizer takes its scan
# input, so this crossing exists only in the other modes.
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_start"]
modes  = ["func", "capture", "bist"]
reason = "BIST start into the core through a two-stage sqs_sync"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_tap.u_done_sync.q", "u_tap.u_done_sync.stage"]
reason = "the test reset clears the done synchroniser, which is clocked by tck"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.fail", "u_bist.fail_addr", "u_bist.fail_macro", "u_bist.fail_step"]
to     = ["u_tap.dr_shift"]
reason = "BIST status is held once done is set, and the TAP captures it only behind the synchronized done"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 test reset, asynchronous to tck by the standard; it is released with TMS high, so the controller stays in Test-Logic-Reset over the release"
