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
# Port bits that the function leaves unused
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the bridge answers OKAY or SLVERR, never EXOKAY or DECERR, so the low response bit is 0"

[[allow]]
what   = "constant_output"
names  = ["dsp_tuser[9]", "ka_qid[9]", "rf_qid[9]"]
reason = "queue identifiers are 10 bits wide at the ports and at most 512 queues are served, so the top bit is 0"

[[allow]]
what   = "unread_input"
names  = [
  "cpl_tdata[0]", "cpl_tdata[1]", "cpl_tdata[2]", "cpl_tdata[3]", "cpl_tdata[4]", "cpl_tdata[5]", "cpl_tdata[6]", "cpl_tdata[7]",
  "cpl_tdata[8]", "cpl_tdata[9]", "cpl_tdata[10]", "cpl_tdata[11]", "cpl_tdata[12]", "cpl_tdata[13]", "cpl_tdata[14]", "cpl_tdata[15]",
  "cpl_tdata[16]", "cpl_tdata[17]", "cpl_tdata[18]", "cpl_tdata[19]", "cpl_tdata[20]", "cpl_tdata[21]", "cpl_tdata[22]", "cpl_tdata[23]",
  "cpl_tdata[24]", "cpl_tdata[25]", "cpl_tdata[26]", "cpl_tdata[27]", "cpl_tdata[28]", "cpl_tdata[29]", "cpl_tdata[30]", "cpl_tdata[31]",
  "cpl_tdata[32]", "cpl_tdata[33]", "cpl_tdata[34]", "cpl_tdata[35]", "cpl_tdata[36]", "cpl_tdata[37]", "cpl_tdata[38]", "cpl_tdata[39]",
  "cpl_tdata[40]", "cpl_tdata[41]", "cpl_tdata[42]", "cpl_tdata[43]", "cpl_tdata[44]", "cpl_tdata[45]", "cpl_tdata[46]", "cpl_tdata[47]",
  "cpl_tdata[48]", "cpl_tdata[49]", "cpl_tdata[50]", "cpl_tdata[51]", "cpl_tdata[52]", "cpl_tdata[53]", "cpl_tdata[54]", "cpl_tdata[55]",
  "cpl_tdata[56]", "cpl_tdata[57]", "cpl_tdata[58]", "cpl_tdata[59]", "cpl_tdata[60]", "cpl_tdata[61]", "cpl_tdata[62]", "cpl_tdata[63]",
  "cpl_tdata[96]", "cpl_tdata[97]", "cpl_tdata[98]", "cpl_tdata[99]", "cpl_tdata[100]", "cpl_tdata[101]", "cpl_tdata[102]", "cpl_tdata[103]",
  "cpl_tdata[104]", "cpl_tdata[105]", "cpl_tdata[106]", "cpl_tdata[107]", "cpl_tdata[108]", "cpl_tdata[109]", "cpl_tdata[110]", "cpl_tdata[111]",
  "cpl_tdata[112]", "cpl_tdata[113]", "cpl_tdata[114]", "cpl_tdata[115]", "cpl_tdata[116]", "cpl_tdata[117]", "cpl_tdata[118]", "cpl_tdata[119]",
  "cpl_tdata[120]", "cpl_tdata[121]", "cpl_tdata[122]", "cpl_tdata[123]", "cpl_tdata[124]", "cpl_tdata[125]", "cpl_tdata[126]", "cpl_tdata[127]",
]
reason = "only the completion's dword 2, with the submission queue identifier and head pointer, returns credits"

[[allow]]
what   = "unread_input"
names  = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset is not decoded"

[[allow]]
what   = "unread_input"
names  = ["csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]"]
reason = "the widest writable register field is the keep-alive interval (bits 27:0) with the controller enable in bit 31"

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
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "sqs_dispatch"
text   = ["assign head_index"]
reason = "the dispatch store's read pointer passes its last entry only after a scan load, which the functional bench never makes; scan capture on the netlist reads that entry"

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
reason = "BIST status changes only while the TAP's synchronized done, returned into clk, has read 0 since done fell, and the TAP captures it only after two successive synchronized samples of done"

# Like the start, the returned done crosses only outside shift mode.
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.u_done_sync.q"]
modes  = ["func", "capture", "bist"]
reason = "the TAP's synchronized BIST done back into the core through a two-stage sqs_sync, before the status is cleared"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 test reset, asynchronous to tck by the standard; it is released with TMS high, so the controller stays in Test-Logic-Reset over the release"
