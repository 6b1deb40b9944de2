# rate_slice_eco: the routed slice of release 1.1 with the trailing-zero ECO of release 1.2
include = "signoff/rate_slice.limits.toml"
design = "designs/rate_slice_eco.json"

[vars]
slice_build = "build/rate_slice_eco"

[files]
synth = "$slice_build/synth.v"
def = "$slice_build/6_final.def"
gds = "$slice_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rate_slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/rate_slice.sdc"]
vars = { SDC_MODE = "shift" }

# Port budget toward the spine registers of the top
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 12
against = "mean"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched by location after a first placement"

[[allow]]
what = "unread_input"
names = ["lvl_data[124]", "lvl_data[125]"]
reason = "lane 3 takes 32x32 blocks, which have the default scan alone, so it never reads the scan field in bits 29:28 of its stream word"

# Power runs the workload at the mission-mode period of the constraints, 800 ps, which the bench takes as a plusarg.
[power]
workload = "test=workload +period_ns=0.8"

# The ECO adds cells and connections to the routed slice of release 1.1 and moves none of its cells.
# Fill is not judged by the placement keep, so it needs no exception.
[frozen]
start = "build/rate_slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
