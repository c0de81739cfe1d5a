include = ["signoff/sf_bank.limits.toml", "signoff/sf_bank.common.toml"]
design = "designs/sf_bank_lp.json"

[[mode]]
name = "func"
sdc = ["constraints/sf_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_bank_shift.sdc"]

# The power recovery of the 1.15 GHz part, built fresh on the updated kit
# with SF_LP.
[vars]
results = "build/sf_bank_lp"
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

# POWER GOAL
# 0.80 of release 1.1's 79.56 mW on the same workload.
[[goal]]
figure = "power_mw"
max = 63.6
