include = "signoff/stlb.limits.toml"
design = "eco/design.json"
patience = 3

# Release 1.6: EVENT 12 as an all-layer functional ECO on the 1.5 final database. Its RTL and
# bench are the patched copies in build/eco/src, and its reference netlist is the patched RTL
# synthesized again.
[vars]
build = "build/eco"

[files]
synth = "$build/1_synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# What the ECO keeps of the 1.5 final database: the places of its cells, the pins, the outline and
# the clock tree
[frozen]
start = "build/stlb/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.6 is an all-layer functional ECO on the signed-off 1.5 layout; the cells listed are those that the patch removes, the registers and gate of the change, the tree cells that feed them and the tree cells that the trims change after the reroute"
# except list, written by eco/frozen_except.py from the ECO stage's list of changed start cells
except = [
  # Cells of the old cones that the patch removes (the read data and error flag of the register file, which now read EVENT 12) (279)
  "rebuffer10553",
  "rebuffer12214",
  "rebuffer1300",
  "rebuffer1301",
  "rebuffer1325",
  "rebuffer3488",
  "rebuffer3489",
  "rebuffer3545",
  "rebuffer3546",
  "rebuffer3547",
  "rebuffer3548",
  "rebuffer3549",
  "rebuffer3550",
  "rebuffer3551",
  "rebuffer3553",
  "rebuffer3554",
  "rebuffer3608",
  "rebuffer3609",
  "rebuffer3610",
  "rebuffer3611",
  "rebuffer3612",
  "remap12431",
  "remap12432",
  "u_csr._0395_",
  "u_csr._0400_",
  "u_csr._0401_",
  "u_csr._0402_",
  "u_csr._0404_",
  "u_csr._0406_",
  "u_csr._0407_",
  "u_csr._0408_",
  "u_csr._0411_",
  "u_csr._0412_",
  "u_csr._0414_",
  "u_csr._0418_",
  "u_csr._0419_",
  "u_csr._0420_",
  "u_csr._0421_",
  "u_csr._0423_",
  "u_csr._0424_",
  "u_csr._0425_",
  "u_csr._0426_",
  "u_csr._0427_",
  "u_csr._0428_",
  "u_csr._0429_",
  "u_csr._0430_",
  "u_csr._0431_",
  "u_csr._0432_",
  "u_csr._0433_",
  "u_csr._0434_",
  "u_csr._0435_",
  "u_csr._0436_",
  "u_csr._0437_",
  "u_csr._0438_",
  "u_csr._0439_",
  "u_csr._0440_",
  "u_csr._0441_",
  "u_csr._0442_",
  "u_csr._0443_",
  "u_csr._0444_",
  "u_csr._0445_",
  "u_csr._0446_",
  "u_csr._0447_",
  "u_csr._0448_",
  "u_csr._0449_",
  "u_csr._0450_",
  "u_csr._0451_",
  "u_csr._0452_",
  "u_csr._0453_",
  "u_csr._0454_",
  "u_csr._0455_",
  "u_csr._0456_",
  "u_csr._0457_",
  "u_csr._0458_",
  "u_csr._0459_",
  "u_csr._0460_",
  "u_csr._0461_",
  "u_csr._0462_",
  "u_csr._0463_",
  "u_csr._0464_",
  "u_csr._0465_",
  "u_csr._0466_",
  "u_csr._0467_",
  "u_csr._0468_",
  "u_csr._0469_",
  "u_csr._0470_",
  "u_csr._0471_",
  "u_csr._0472_",
  "u_csr._0473_",
  "u_csr._0474_",
  "u_csr._0475_",
  "u_csr._0476_",
  "u_csr._0478_",
  "u_csr._0479_",
  "u_csr._0480_",
  "u_csr._0481_",
  "u_csr._0482_",
  "u_csr._0484_",
  "u_csr._0485_",
  "u_csr._0486_",
  "u_csr._0487_",
  "u_csr._0488_",
  "u_csr._0489_",
  "u_csr._0490_",
  "u_csr._0491_",
  "u_csr._0492_",
  "u_csr._0493_",
  "u_csr._0494_",
  "u_csr._0495_",
  "u_csr._0496_",
  "u_csr._0497_",
  "u_csr._0498_",
  "u_csr._0499_",
  "u_csr._0500_",
  "u_csr._0501_",
  "u_csr._0502_",
  "u_csr._0503_",
  "u_csr._0504_",
  "u_csr._0505_",
  "u_csr._0506_",
  "u_csr._0507_",
  "u_csr._0508_",
  "u_csr._0509_",
  "u_csr._0510_",
  "u_csr._0511_",
  "u_csr._0512_",
  "u_csr._0513_",
  "u_csr._0514_",
  "u_csr._0515_",
  "u_csr._0516_",
  "u_csr._0517_",
  "u_csr._0518_",
  "u_csr._0519_",
  "u_csr._0520_",
  "u_csr._0521_",
  "u_csr._0522_",
  "u_csr._0523_",
  "u_csr._0524_",
  "u_csr._0525_",
  "u_csr._0526_",
  "u_csr._0527_",
  "u_csr._0528_",
  "u_csr._0529_",
  "u_csr._0530_",
  "u_csr._0531_",
  "u_csr._0532_",
  "u_csr._0533_",
  "u_csr._0534_",
  "u_csr._0535_",
  "u_csr._0536_",
  "u_csr._0537_",
  "u_csr._0538_",
  "u_csr._0539_",
  "u_csr._0540_",
  "u_csr._0541_",
  "u_csr._0542_",
  "u_csr._0543_",
  "u_csr._0544_",
  "u_csr._0545_",
  "u_csr._0546_",
  "u_csr._0547_",
  "u_csr._0548_",
  "u_csr._0549_",
  "u_csr._0550_",
  "u_csr._0551_",
  "u_csr._0552_",
  "u_csr._0553_",
  "u_csr._0554_",
  "u_csr._0555_",
  "u_csr._0556_",
  "u_csr._0557_",
  "u_csr._0558_",
  "u_csr._0559_",
  "u_csr._0560_",
  "u_csr._0561_",
  "u_csr._0562_",
  "u_csr._0563_",
  "u_csr._0564_",
  "u_csr._0565_",
  "u_csr._0566_",
  "u_csr._0567_",
  "u_csr._0568_",
  "u_csr._0569_",
  "u_csr._0570_",
  "u_csr._0571_",
  "u_csr._0572_",
  "u_csr._0573_",
  "u_csr._0574_",
  "u_csr._0575_",
  "u_csr._0577_",
  "u_csr._0578_",
  "u_csr._0579_",
  "u_csr._0580_",
  "u_csr._0581_",
  "u_csr._0582_",
  "u_csr._0583_",
  "u_csr._0584_",
  "u_csr._0585_",
  "u_csr._0586_",
  "u_csr._0587_",
  "u_csr._0588_",
  "u_csr._0589_",
  "u_csr._0590_",
  "u_csr._0591_",
  "u_csr._0592_",
  "u_csr._0593_",
  "u_csr._0594_",
  "u_csr._0595_",
  "u_csr._0596_",
  "u_csr._0597_",
  "u_csr._0598_",
  "u_csr._0599_",
  "u_csr._0600_",
  "u_csr._0601_",
  "u_csr._0602_",
  "u_csr._0603_",
  "u_csr._0604_",
  "u_csr._0605_",
  "u_csr._0606_",
  "u_csr._0607_",
  "u_csr._0608_",
  "u_csr._0609_",
  "u_csr._0610_",
  "u_csr._0611_",
  "u_csr._0612_",
  "u_csr._0613_",
  "u_csr._0614_",
  "u_csr._0615_",
  "u_csr._0616_",
  "u_csr._0617_",
  "u_csr._0618_",
  "u_csr._0619_",
  "u_csr._0620_",
  "u_csr._0621_",
  "u_csr._0622_",
  "u_csr._0623_",
  "u_csr._0624_",
  "u_csr._0625_",
  "u_csr._0626_",
  "u_csr._0627_",
  "u_csr._0628_",
  "u_csr._0629_",
  "u_csr._0630_",
  "u_csr._0631_",
  "u_csr._0632_",
  "u_csr._0633_",
  "u_csr._0634_",
  "u_csr._0635_",
  "u_csr._0636_",
  "u_csr._0637_",
  "u_csr._0638_",
  "u_csr._0639_",
  "u_csr._0640_",
  "u_csr._0641_",
  "u_csr._0642_",
  "u_csr._0643_",
  "u_csr._0644_",
  "u_csr._0645_",
  "u_csr._0646_",
  "u_csr._0647_",
  "u_csr._0648_",
  "u_csr._0649_",
  "u_csr._0650_",
  "u_csr._0651_",
  "u_csr._0652_",
  "u_csr._0653_",
  "u_csr._0654_",
  "u_csr._0655_",
  "u_csr._0656_",
  "u_csr._0657_",
  "u_csr._0658_",
  "u_csr._0659_",
  "u_csr._0660_",
  "u_csr._0661_",
  "u_csr._0662_",
  "u_csr._0663_",
  "u_csr._0664_",
  "u_csr._0665_",
  "u_csr._0666_",
  # Registers of the change: the lost-slot bit, the thirteenth step register and counter (39)
  "u_arbiter.lost_slot$_SDFF_PP0_",
  "u_events.g_counter[12].count[0]$_SDFF_PP0_",
  "u_events.g_counter[12].count[10]$_SDFF_PP0_",
  "u_events.g_counter[12].count[11]$_SDFF_PP0_",
  "u_events.g_counter[12].count[12]$_SDFF_PP0_",
  "u_events.g_counter[12].count[13]$_SDFF_PP0_",
  "u_events.g_counter[12].count[14]$_SDFF_PP0_",
  "u_events.g_counter[12].count[15]$_SDFF_PP0_",
  "u_events.g_counter[12].count[16]$_SDFF_PP0_",
  "u_events.g_counter[12].count[17]$_SDFF_PP0_",
  "u_events.g_counter[12].count[18]$_SDFF_PP0_",
  "u_events.g_counter[12].count[19]$_SDFF_PP0_",
  "u_events.g_counter[12].count[1]$_SDFF_PP0_",
  "u_events.g_counter[12].count[20]$_SDFF_PP0_",
  "u_events.g_counter[12].count[21]$_SDFF_PP0_",
  "u_events.g_counter[12].count[22]$_SDFF_PP0_",
  "u_events.g_counter[12].count[23]$_SDFF_PP0_",
  "u_events.g_counter[12].count[24]$_SDFF_PP0_",
  "u_events.g_counter[12].count[25]$_SDFF_PP0_",
  "u_events.g_counter[12].count[26]$_SDFF_PP0_",
  "u_events.g_counter[12].count[27]$_SDFF_PP0_",
  "u_events.g_counter[12].count[28]$_SDFF_PP0_",
  "u_events.g_counter[12].count[29]$_SDFF_PP0_",
  "u_events.g_counter[12].count[2]$_SDFF_PP0_",
  "u_events.g_counter[12].count[30]$_SDFF_PP0_",
  "u_events.g_counter[12].count[31]$_SDFF_PP0_",
  "u_events.g_counter[12].count[3]$_SDFF_PP0_",
  "u_events.g_counter[12].count[4]$_SDFF_PP0_",
  "u_events.g_counter[12].count[5]$_SDFF_PP0_",
  "u_events.g_counter[12].count[6]$_SDFF_PP0_",
  "u_events.g_counter[12].count[7]$_SDFF_PP0_",
  "u_events.g_counter[12].count[8]$_SDFF_PP0_",
  "u_events.g_counter[12].count[9]$_SDFF_PP0_",
  "u_events.step_q[72]$_SDFF_PP0_",
  "u_events.step_q[73]$_DFF_P_",
  "u_events.step_q[74]$_DFF_P_",
  "u_events.step_q[75]$_DFF_P_",
  "u_events.step_q[76]$_DFF_P_",
  "u_events.step_q[77]$_DFF_P_",
  # Clock gate of the new counter (1)
  "u_events.g_counter[12].u_gate.u_icg",
  # Tree cells whose threshold or size the skew trim and the SRAM tap trim change after the ECO's reroute (56)
  "clkbuf_leaf_0_g_bank_1__u_bank__0128_",
  "clkbuf_leaf_0_u_mshr_file__01073_",
  "clkbuf_leaf_0_u_response__0106_",
  "clkbuf_leaf_0_u_response__0107_",
  "clkbuf_leaf_0_u_walker_u_axi_read__0203_",
  "clkbuf_leaf_0_u_walker_u_axi_read__0204_",
  "clkbuf_leaf_0_u_walker_u_walk_cache__02063_",
  "clkbuf_leaf_1_g_bank_1__u_bank__0128_",
  "clkbuf_leaf_1_u_mshr_file__01073_",
  "clkbuf_leaf_1_u_mshr_file_u_parked_loads__01666_",
  "clkbuf_leaf_1_u_mshr_file_u_parked_loads__01669_",
  "clkbuf_leaf_1_u_mshr_file_u_parked_loads__01671_",
  "clkbuf_leaf_1_u_mshr_file_u_parked_loads__01679_",
  "clkbuf_leaf_1_u_mshr_file_u_parked_loads__01695_",
  "clkbuf_leaf_1_u_mshr_file_u_parked_loads__01696_",
  "clkbuf_leaf_1_u_response__0106_",
  "clkbuf_leaf_1_u_walker__01473_",
  "clkbuf_leaf_1_u_walker_u_axi_read__0203_",
  "clkbuf_leaf_1_u_walker_u_axi_read__0204_",
  "clkbuf_leaf_2_g_bank_1__u_bank__0128_",
  "clkbuf_leaf_2_u_mshr_file_u_parked_loads__01679_",
  "clkbuf_leaf_2_u_response__0105_",
  "clkbuf_leaf_2_u_response__0106_",
  "clkbuf_leaf_2_u_walker__01473_",
  "clkbuf_leaf_3_u_mshr_file_u_parked_loads__01665_",
  "clkbuf_leaf_3_u_mshr_file_u_parked_loads__01678_",
  "clkbuf_leaf_3_u_mshr_file_u_parked_loads__01681_",
  "clkbuf_leaf_3_u_mshr_file_u_parked_loads__01682_",
  "clkbuf_leaf_3_u_mshr_file_u_parked_loads__01685_",
  "clkbuf_leaf_3_u_response__0105_",
  "clkbuf_leaf_4_u_walker_u_walk_cache__02066_",
  "clkbuf_leaf_5_g_bank_1__u_bank__0127_",
  "clkbuf_leaf_5_g_bank_1__u_bank__0128_",
  "clkbuf_leaf_5_u_mshr_file_u_parked_loads__01666_",
  "clkbuf_leaf_5_u_mshr_file_u_parked_loads__01676_",
  "clkbuf_leaf_5_u_mshr_file_u_parked_loads__01679_",
  "clkbuf_leaf_5_u_mshr_file_u_parked_loads__01680_",
  "clkbuf_leaf_5_u_mshr_file_u_parked_loads__01682_",
  "clkbuf_leaf_5_u_walker_u_walk_cache__02066_",
  "clkbuf_leaf_6_g_bank_1__u_bank__0128_",
  "clkbuf_leaf_6_u_mshr_file_u_parked_loads__01665_",
  "clkbuf_leaf_6_u_mshr_file_u_parked_loads__01678_",
  "clkbuf_leaf_6_u_mshr_file_u_parked_loads__01680_",
  "clkbuf_leaf_6_u_mshr_file_u_parked_loads__01683_",
  "clkbuf_leaf_7_u_walker_u_walk_cache__02066_",
  "g_bank[0].u_bank.g_way[0].u_sram.u_clock_gate.u_icg",
  "g_bank[0].u_bank.g_way[2].u_sram.u_clock_gate.u_icg",
  "g_bank[1].u_bank.g_way[0].u_sram.u_clock_gate.u_icg",
  "g_bank[1].u_bank.g_way[1].u_sram.u_clock_gate.u_icg",
  "g_bank[1].u_bank.g_way[3].u_sram.u_clock_gate.u_icg",
  "sram_clock11928",
  "sram_clock11943",
  "u_walker.u_walk_cache.u_level2_way1_pointer.u_clock_gate.u_icg",
  "u_walker.u_walk_cache.u_level2_way1_tag.u_clock_gate.u_icg",
  "u_walker.u_walk_cache.u_level3_way1_tag.u_clock_gate.u_icg",
  "u_walker.u_walk_cache.u_level4_way1_tag.u_clock_gate.u_icg",
]
# end of the except list

# The ECO's changes against the 1.5 database. No start cell moves, and the cells removed are the
# patch's list (eco/patch_cones.py). Cells added, resized and nets rerouted depend on the repair and
# the router, so they are bounded from the trial ECO run (711 cells added, 56 resized and 1,923 nets
# rerouted) with 10% more. The flow repeats exactly at a fixed thread count, and the margin leaves
# room for a second repair round on another machine, not for a new patch.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 279

[[goal]]
figure = "cells_added"
max = 780

[[goal]]
figure = "cells_resized"
max = 62

[[goal]]
figure = "nets_rerouted"
max = 2115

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

# Release 1.3 runs at 1,000 ps: 91.7 mW expected at TT on the workload, with 1.2 mW for activity,
# tree and logic changes (Power estimate in the specification)
[[goal]]
figure = "power_mw"
max = 93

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
