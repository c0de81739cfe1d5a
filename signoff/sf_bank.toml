include = ["signoff/sf_bank.limits.toml", "signoff/sf_bank.common.toml"]
design = "designs/sf_bank.json"

[[mode]]
name = "func"
sdc = ["constraints/sf_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_bank_shift.sdc"]

# A long run can be pointed at a copy of the results (-D results=FOLDER), so
# that a rebuild during the run does not change its inputs.
[vars]
results = "build/sf_bank"

[files]
synth = "$results/1_synth.v"
def = "$results/final.def"
gds = "$results/final.gds"
