include  = ["signoff/chest.limits.toml", "signoff/chest_common.toml"]
design   = "$copy/design.json"
patience = 4

# The metal-only ECO stage (make eco-metal): the patched copy's design file,
# its resynthesis as the netlist that equiv judges, the ECO's layout, and
# the routed base that the layout must keep below the metal
[vars]
copy      = "build/eco_metal/revision_m1"
synthesis = "build/flow/results/asap7/chest/em12_revision_m1"
results   = "build/flow/results/asap7/chest/em12_revision_m1_eco"
base      = "build/flow/results/asap7/chest/base_eco"

[files]
synth = "$synthesis/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# Only metal may change: every cell and its place, the pins and the outline
# stay as in the base
[frozen]
start = "$base/6_final.odb"
keep  = ["base_layers", "pins", "outline"]

# Targets of a metal-only change
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

# Modes at the 889 ps (1.125 GHz) grade
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { DSP_PERIOD = "889" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { DSP_PERIOD = "889" }

[power]
workload = "test=workload"
