include = ["signoff/kythira_sf.limits.toml", "signoff/kythira_sf.common.toml"]
design = "designs/kythira_sf.json"

[[mode]]
name = "func"
sdc = ["constraints/kythira_sf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kythira_sf.sdc"]

# The late kit update's ECO on the frozen routed database. The frozen design's
# own flow rebuilds the start; the ECO stage writes its results apart.
[vars]
bank = "build/eco/sf_bank"
# The partition's own ECO run carries its power and judges its ECO GDS; by
# name alone the top would find the frozen partition's run.
bank_report = "build/signoff/sf_bank_eco/report.json"
results = "build/eco/kythira_sf"
frozen = "build/kythira_sf"
updated = "build/kit_update/asap7"

[files]
synth = "$frozen/1_synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

# UPDATED KIT
# The banned SLVT cells are out of the cell LEF and dont_use in Liberty, and
# the RC rules carry the higher wire capacitance. The banned cells' own LEF is
# read as well, only so that the frozen start, which holds them, can be read;
# make banned-LEVEL holds the final layout free of them.
[platform]
lef = ["$updated/lef/asap7_tech_1x_201209.lef", "$updated/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$updated/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$updated/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$updated/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef", "$updated/../banned_asap7sc7p5t_28_SL_1x_220121a.lef"]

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

# FROZEN
[frozen]
start = "$frozen/6_final.def"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "late kit update: banned SLVT cells become their LVT twins and timing is repaired on the new RC, with outline, pins and macros unchanged"

# At most a tenth of the standard cells may change.
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_removed + cells_resized) / placed_cells"
max = 0.10
