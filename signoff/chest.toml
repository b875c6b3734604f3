include = "signoff/chest.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/chest/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/chest/base/6_final.odb"
gds   = "build/flow/results/asap7/chest/base/6_final.gds"

# Budgets that the specification leaves to the design (see doc/interface.rst)
[[timing.clock]]
name           = "apb_clk"
modes          = ["func"]
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name      = "s_axis_re_tready"
modes     = ["func", "shift"]
output_ns = [0.0, 0.310]

[[timing.port]]
name      = "apb_p*"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "irq"
modes     = ["func", "shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name     = "s_axis_re_*"
modes    = ["shift"]
input_ns = [0.0, 0.310]

[[timing.port]]
name      = "m_axis_est_*"
modes     = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name       = "scan_*"
modes      = ["func", "shift"]
input_pct  = [0, 20]
output_pct = [0, 20]

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into chains after synthesis"

[power]
workload = "test=workload"
