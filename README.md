# Cornwallite-CHEST

Cornwallite-CHEST is the DMRS/TRS channel estimator of a single-antenna 5G
RedCap modem. It takes the demapper's resource elements on a 32-bit
AXI4-Stream at one per cycle, estimates the channel on the DMRS pilots,
tracks timing and frequency drift on the TRS pilots, interpolates across
frequency with a 6-tap real Wiener filter and delivers one estimate per
resource element after a fixed 24 cycles. It is one flat block, `chest`, on
the ASAP7 kit at 1.125 GHz (889 ps) on `dsp_clk`, with an APB register file
on the asynchronous 100 MHz `apb_clk`, five SRAM macros and an L-shaped
outline.

![Routed layout, run F1](runs/f1_final.png)

The design is not signed off. The first full sign-off run (S3, on the
routed run F1) passed 25 checks, DRC and LVS among them, and failed setup
by 354 ps in the TRS correlator, the slew limit on the same nets, and the
VSS drop by 0.41 points. The RTL is not frozen, so the outline still
follows each synthesis.

## Targets and results

Each measured figure names the run and commit that made it. The runs are
listed in `runs/runs.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `dsp_clk` setup at SS | 889 ps, slack >= 0 | -354.3 ps, 40 endpoints (correlator), routed and extracted | S3 on F1, 2c945dd |
| Hold at every corner | slack >= 0 | +2.7 ps | S3 on F1, 2c945dd |
| Estimate latency | fixed, at most 32 cycles | 24 in every run with estimates | S3, 2c945dd |
| Symbol spacing | at most 1,300 cycles | 1,272 | S3, 2c945dd |
| Size | about 50,000 cells | 64,738 synthesized, with the macros | S3, 2c945dd |
| Interpolator and window | about 26,000 cells | 24,719 | P9, ff22167 |
| Utilization at the start | 54% of the L area | 53.8% placed (55.8% after routing) | F1, 2c945dd |
| Outline | L, upper-right quarter removed | W 180.576 um, H 174.960 um | F1, 2c945dd |
| SLVT share | at most 32% | 28.8% | F1, 2c945dd |
| Register fanout | at most 24 sinks after routing | 11 | F1, 2c945dd |
| Stage use | at least 60% of the period after routing | shortest stage 61.5% (rotator) | F1, 2c945dd |
| Static IR drop | within 3% per rail | 2.40% VDD, 3.41% VSS (open) | S3, 2c945dd |
| Clock | | latency 288.6 ps, skew 85.8 ps, port-register skew 38.8 ps | S3, 2c945dd |
| Routing, DRC, LVS | clean | overflow 0, 0 router violations, DRC and LVS pass | F1, S3 |
| Bench, coverage, mutants | sign-off bars | 11 runs pass; coverage passes; mutants 29 of 30 and 16 of 20 | S3, 2c945dd |
| Sign-off | SIGNOFF PASS | FAIL: slack, electrical, ir (listed in `signoff/pending`) | S3, 2c945dd |

## What is closed and what is open

The RTL, the bit-exact reference model, the self-checking testbench with
eleven runs, the constraints for both modes and the flow to GDS are in
place. In the full sign-off run every check of function, logic, layout and
decks passes, and the project's own checks pass on the routed database:
floorplan, scan shift through all eight chains, register fanout, stage
use, threshold mix and the four-state reset simulation. Open items stand in
`signoff/pending`: setup and slew in the correlator's product pair, the VSS
drop at a TRS SRAM, and the size against the plan. `make signoff` rebuilds
every result to GDS and runs the command and the project's own checks.

## Tools

The project needs these tools, installed on the machine and used where
they lie:

* `signoff`, the machine's sign-off command, which is the project's sign-off
  (only SIGNOFF PASS is signed off);
* OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang
  front end, Verilator 5, Icarus Verilog;
* Python 3 with NumPy, for the model and the case generator.

## Test command

```
make ci
```

It runs the model's unit tests, regenerates the cases and compares them with
`tests/cases/`, runs the four-state reset simulation and
`signoff run signoff/chest.toml --only lock,design,bench,coverage,mutants`,
then the flow through placement, which stops on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an open supply, the
floorplan and scan check, and `signoff run --early` on the placed database.
It took 12 minutes 50 seconds on 6 threads on a clean checkout.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the four-state reset bench |
| `model/` | reference model, Wiener kernels and the case generator |
| `tests/cases/` | cases written by `model/gen_cases.py` |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | flow settings by stage, floorplan generator, power grid and scan scripts |
| `scripts/` | checks and reports of the project's own |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout picture |
