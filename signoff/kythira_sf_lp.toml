include = ["signoff/kythira_sf.limits.toml", "signoff/kythira_sf.common.toml"]
design = "designs/kythira_sf_lp.json"

[[mode]]
name = "func"
sdc = ["constraints/kythira_sf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kythira_sf.sdc"]

# The power recovery of the 1.15 GHz part, built fresh on the updated kit with
# SF_LP, in the released top's outline and with its pins. The partition's
# power is its own run's, so the top reads the lp partition's report.
[vars]
bank = "build/sf_bank_lp"
bank_report = "build/signoff/sf_bank_lp/report.json"
results = "build/kythira_sf_lp"
released = "build/eco/kythira_sf"
updated = "build/kit_update/asap7"

[files]
synth = "$results/1_synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

# UPDATED KIT
# The banned SLVT cells are out of the cell LEF and dont_use in Liberty, and
# the RC rules carry the higher wire capacitance.
[platform]
lef = ["$updated/lef/asap7_tech_1x_201209.lef", "$updated/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$updated/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$updated/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$updated/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef"]

# The flow's cell views at each corner; the platform also holds a later
# SIMPLE view at FF, which would define those cells twice.
[[corner]]
name = "SS"
lib = ["$updated/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_211120.lib.gz",
       "$updated/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2201*",
       "$updated/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_211120.lib.gz",
       "$updated/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2201*",
       "$updated/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_211120.lib.gz",
       "$updated/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2201*"]
rcx = "$updated/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$updated/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_211120.lib.gz",
       "$updated/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2201*",
       "$updated/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_211120.lib.gz",
       "$updated/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2201*",
       "$updated/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_211120.lib.gz",
       "$updated/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2201*"]
rcx = "$updated/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$updated/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_211120.lib.gz",
       "$updated/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_2201*",
       "$updated/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_211120.lib.gz",
       "$updated/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2201*",
       "$updated/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_211120.lib.gz",
       "$updated/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2201*"]
rcx = "$updated/rcx_patterns.rules"

# RELEASED ABSTRACT
# The chip takes either stepping in one floorplan, so every pin keeps its shape,
# layer and place, and the edges their order, from release 1.1's routed top.
# That is the ECO's layout, which holds only cells of the updated kit; the
# frozen top before it holds cells that the update removed.
[frozen]
start = "$released/final.def"
keep = ["pins", "pin_order"]
reason = "drop-in for the 1.15 GHz part's ECO layout: the chip swaps the block without a floorplan change"

# POWER GOAL
# 0.80 of release 1.1's 641.9 mW on the same workload: eight partitions at
# their goal and the top's own logic of about 5.5 mW.
[[goal]]
figure = "power_mw"
max = 513.5
