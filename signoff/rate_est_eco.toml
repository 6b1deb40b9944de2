# rate_est_eco: the top of release 1.1, unchanged, with the ECO slices of release 1.2
include = "signoff/rate_est.limits.toml"
design = "designs/rate_est_eco.json"
patience = 3

[vars]
top_build = "build/rate_est_eco"
slice_views = "build/rate_slice_eco/views"
slice_gds = "build/rate_slice_eco/6_final.gds"

[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rate_est.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/rate_est.sdc"]
vars = { SDC_MODE = "shift" }

# Port budgets in shift mode are those of mission mode, against the slower clocks
[[timing.port]]
name = "lvl_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "rate_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports carry nothing in mission mode and get a token budget there
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

# The slice's own run is the ECO slice's, under its configuration's name
[[macro]]
name = "rate_slice"
lef = "$slice_views/rate_slice.lef"
gds = "$slice_gds"
report = "build/signoff/rate_slice_eco/report.json"
lib = { slow = "$slice_views/rate_slice_ss.lib", typical = "$slice_views/rate_slice_tt.lib", fast = "$slice_views/rate_slice_ff.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each raw reset reaches only its domain's reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the reset synchronisers are off the chains, and shift mode holds the resets high from the tester"

# APB to core
[[crossing]]
scheme = "synchroniser"
from = ["u_table_unit.u_apb_regs.request$*", "u_table_unit.u_apb_regs.down_echo$*", "u_apb_reset_sync.rst_n_sync$*"]
reason = "the command request, the echo of the core's reset report and the APB side's reset each enter clk through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_table_unit.u_apb_regs.request_opcode", "u_table_unit.u_apb_regs.request_address", "u_table_unit.u_apb_regs.stage"]
reason = "command and staging words stay still while the request is up, and the core takes them only after the synchronised request"

# Core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_table_unit.u_table_ctrl.acknowledge$*", "u_table_unit.u_table_ctrl.busy$*", "u_table_unit.u_table_ctrl.core_down$*",
        "u_table_unit.u_table_ctrl.tables_valid$*", "u_table_unit.u_table_ctrl.frame$*"]
reason = "acknowledge, busy and the STATUS bits enter pclk through two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_table_unit.u_table_ctrl.result", "u_table_unit.u_table_ctrl.error$*"]
reason = "the read result and error bit stay still from before the acknowledge until the next request, and the APB side takes them only after the synchronised acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words at byte addresses, and the APB block decodes apb_paddr[11:2] alone"

# Power runs the workload at the mission-mode period of the constraints, 800 ps, which the bench takes as a plusarg.
[power]
workload = "test=workload +period_ns=0.8"

# The top keeps the netlist, logic and clock tree of release 1.1; only the slice views under it change.
[frozen]
start = "build/rate_est/final.v"
keep = ["ports", "netlist", "logic", "clock_tree"]
