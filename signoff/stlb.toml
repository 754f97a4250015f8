include = "signoff/stlb.limits.toml"
design = "design.json"
patience = 3

# Build folder of the layout under judgement (-D build=FOLDER for a trial layout)
[vars]
build = "build/stlb"

[files]
synth = "$build/1_synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stlb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stlb_shift.sdc"]

# The product stack ends at M7, so the technology view is the trimmed one.
[platform]
lef = [
  "build/platform/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan and are stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["axi_arlen*", "axi_arsize*", "axi_arburst*", "axi_arcache*", "axi_arprot*"]
reason = "every PTE read is one 8-byte beat with fixed cache and protection attributes"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rdata[9]", "axi_rdata[10]", "axi_rdata[11]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "every read is one beat, so rlast carries nothing; PTE bits 11:9 are free for software; the writable register fields are bits 1:0"

[power]
workload = "test=workload"

# Release 1.7 targets: setup at least release 1.5's, hold at least the margin of the hold
# repair, and power within the 1.3 estimate of 91.7 mW at TT on the workload (Power estimate in
# the specification)
[[goal]]
figure = "setup_slack_ns"
min = 0.0276

[[goal]]
figure = "hold_slack_ns"
min = 0.0053

[[goal]]
figure = "power_mw"
max = 91.7

# APB handshake between pclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_csr.acknowledge", "u_csr.core_ready"]
gated_by = ["core_rst_q_n", "u_apb.presetn_q"]
reason = "four-phase request and acknowledge, and the core side's out-of-reset flag, each through a two-flop synchronizer reset by its own domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_write", "u_apb.request_wdata"]
to = ["u_csr.command_addr", "u_csr.command_write", "u_csr.command_wdata"]
reason = "the APB command is held from before the request rises until the acknowledge returns, and is loaded after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response_rdata", "u_csr.response_error"]
to = ["u_apb.prdata", "u_apb.pslverr"]
reason = "the response is held while the acknowledge is high, and is loaded after the synchronized acknowledge"
