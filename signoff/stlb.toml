include = "signoff/stlb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/stlb/1_synth.v"
def = "build/stlb/final.def"
gds = "build/stlb/final.gds"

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

[power]
workload = "test=workload"
