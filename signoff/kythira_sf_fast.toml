include = ["signoff/kythira_sf_fast.limits.toml", "signoff/kythira_sf.common.toml"]
design = "designs/kythira_sf_fast.json"

[[mode]]
name = "func"
sdc = ["constraints/kythira_sf_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kythira_sf_fast.sdc"]

# The 1.25 GHz grade, built fresh on the updated kit from the frozen RTL, in
# the released top's outline and with its pins.
[vars]
bank = "build/sf_bank_fast"
bank_report = "build/signoff/sf_bank_fast/report.json"
results = "build/kythira_sf_fast"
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
# The chip takes either grade in one floorplan, so every pin keeps its shape,
# layer and place, and the edges their order, from release 1.1's routed top.
# That is the ECO's layout, which holds only cells of the updated kit; the
# frozen top before it holds cells that the update removed.
[frozen]
start = "$released/final.def"
keep = ["pins", "pin_order"]
reason = "drop-in for the 1.15 GHz part: the chip's floorplan holds either grade"
