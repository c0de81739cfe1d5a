include = ["signoff/kythira_sf_w6.limits.toml", "signoff/kythira_sf.common.toml"]
design = "designs/kythira_sf_w6_a1.json"

[[mode]]
name = "func"
sdc = ["constraints/kythira_sf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kythira_sf.sdc"]

# Revision A1 of the six-way top: the counter freeze, laid out by the
# six-way top's scripts over the six-way partitions.
[vars]
bank = "build/sf_bank_w6"
bank_report = "build/signoff/sf_bank_w6/report.json"
results = "build/a1/kythira_sf"
updated = "build/kit_update/asap7"

[files]
synth = "build/a1/synth/1_synth.v"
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

# FAULTS
# Each is planted in the patched copy of the RTL that the bench runs.
[[fault]]
name = "freeze_stuck_0"
build = "patch -p1 -s -d build/a1 < tests/cases/a1_fault_freeze_stuck_0.patch"
fails = "bench"

[[fault]]
name = "freeze_stuck_1"
build = "patch -p1 -s -d build/a1 < tests/cases/a1_fault_freeze_stuck_1.patch"
fails = "bench"

[[fault]]
name = "stall_counter_ungated"
build = "patch -p1 -s -d build/a1 < tests/cases/a1_fault_stall_ungated.patch"
fails = "bench"

[[fault]]
name = "readback_zero"
build = "patch -p1 -s -d build/a1 < tests/cases/a1_fault_readback_zero.patch"
fails = "bench"

[[fault]]
name = "revision_zero"
build = "patch -p1 -s -d build/a1 < tests/cases/a1_fault_revision_zero.patch"
fails = "bench"
