include = ["signoff/kythira_sf_w6.limits.toml", "signoff/kythira_sf.common.toml"]
design = "designs/kythira_sf_w6.json"

[[mode]]
name = "func"
sdc = ["constraints/kythira_sf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kythira_sf.sdc"]

# The six-way derivative, built fresh on the updated kit from the frozen RTL
# with SF_WAYS at 6, in its own outline and with its own pins.
[vars]
bank = "build/sf_bank_w6"
bank_report = "build/signoff/sf_bank_w6/report.json"
results = "build/kythira_sf_w6"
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
