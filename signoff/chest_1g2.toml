include  = ["signoff/chest_1g2.limits.toml", "signoff/chest_common.toml"]
design   = "design.json"
patience = 4

# The flow's variant holds the synthesized netlist, and the ECO stage's
# variant the final database (make eco)
[vars]
synthesis = "build/flow/results/asap7/chest/base"
results   = "build/flow/results/asap7/chest/base_eco"

[files]
synth = "$synthesis/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# Modes at the 833 ps (1.2 GHz) grade
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { DSP_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { DSP_PERIOD = "833" }

# The bench takes its period from the first +period_ns, ahead of the one
# that sign-off appends from the design file (889 ps)
[power]
workload = "+test=workload +period_ns=0.833"
