# =============================================================================
# chest_common.toml
# Sign-off entries shared by both speed grades
# =============================================================================

# Included by chest.toml, chest_1g2.toml and the metal-only ECO stage's two
# configurations. Modes and power stay in each configuration, because they
# carry the grade's dsp_clk period.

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

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into chains after synthesis"

# Coverage
# metal_revision has no exclusion. Its tie cells give the check no line or
# branch to count, and an exclusion that matches nothing fails.

# Faults: one-line changes of the RTL that the bench must catch, each by a
# part of the run kernel_rewrite written for it (tests/cases/README.rst)
[[fault]]
patch = "tests/faults/booth_digit4_row.patch"
fails = "bench:run/test=kernel_rewrite"

[[fault]]
patch = "tests/faults/cordic_round_y_sticky.patch"
fails = "bench:run/test=kernel_rewrite"

# Structure
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the two low address bits are not decoded"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["dsp_rst_n"]
to     = ["u_dsp_reset_sync.released"]
reason = "outside reset pin: asynchronous assertion, release through two flops in dsp_clk"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset_sync.released", "u_apb_reset_sync_dsp.released"]
reason = "outside reset pin: synchronized into apb_clk, and into dsp_clk for the power-on reset of the applied configuration"

[[crossing]]
scheme = "reset"
from   = ["u_dsp_reset_sync.released[1]"]
reason = "the dsp_clk reset level reaches apb_clk only through the two flops of u_dsp_reset_status_sync, for the DSP_RESET status bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_apply_channel.acknowledge", "u_apb_regs.u_apply_channel.source_request", "u_apb_regs.u_kernel_channel.acknowledge", "u_apb_regs.u_kernel_channel.source_request", "u_apb_regs.u_status_channel.acknowledge", "u_apb_regs.u_status_channel.source_request"]
reason = "four-phase request and acknowledge of the apply, kernel and status handshakes, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_apply_channel.destination_data"]
to     = ["u_apb_regs.cfg", "u_re_input.s_axis_re_tready"]
reason = "held configuration, taken only while the synchronized apply request is high and the data has been still since before it rose; its ENABLE bit holds tready low only in the two cycles of the take's hold, which the request starts"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_status_channel.destination_data"]
to     = ["u_apb_regs.status"]
reason = "held status word, taken on the synchronized status request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_kernel_channel.destination_data"]
to     = ["u_apb_regs.kernel_access_address", "u_apb_regs.kernel_access_wdata", "u_apb_regs.kernel_access_write"]
reason = "held kernel request, taken on the synchronized kernel request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.kernel_access_wdata", "u_apb_regs.kernel_accepted"]
to     = ["u_apb_regs.g_kernel_data[*].value", "u_apb_regs.apb_pslverr"]
reason = "kernel answer held by the dsp_clk side while its acknowledge is high, taken on the synchronized acknowledge"
