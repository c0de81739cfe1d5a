include = ["signoff/kythira_sf.limits.toml", "signoff/kythira_sf.common.toml"]
design = "designs/kythira_sf.json"

[[mode]]
name = "func"
sdc = ["constraints/kythira_sf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kythira_sf.sdc"]

[vars]
bank = "build/sf_bank"
bank_report = "build/signoff/sf_bank/report.json"

[files]
synth = "build/kythira_sf/1_synth.v"
def = "build/kythira_sf/final.def"
gds = "build/kythira_sf/final.gds"
