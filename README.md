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

![Placed layout, run P10](runs/p10_place.png)

The design is not signed off. A trial route to GDS (run R1) met the
sign-off layout checks and DRC and LVS, and missed setup by 62.9 ps and hold
by 14.6 ps after extraction. The RTL is not frozen, so the outline still
follows each synthesis.

## Targets and results

Each measured figure names the run and commit that made it. The runs are
listed in `runs/runs.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `dsp_clk` setup at SS | 889 ps, slack >= 0 | -3.7 ps WNS at placement, ideal clocks; -62.9 ps routed and extracted | P10, 6130bf9; R1, 2c945dd |
| Hold at SS and FF | slack >= 0 | -14.6 ps at SS, -10.4 ps at FF, routed and extracted (scan inputs) | R1, 2c945dd |
| Estimate latency | fixed, at most 32 cycles | 24 in every run with estimates | bench, 6130bf9 |
| Symbol spacing | at most 1,300 cycles | 1,272 | bench `workload`, 6130bf9 |
| Size | about 50,000 cells | 64,743 synthesized, with the macros | P10, 6130bf9 |
| Interpolator and window | about 26,000 cells | 24,719 | P9, ff22167 |
| Utilization at the start | 54% of the L area | 54.0% at floorplan, 53.8% placed | P10, 6130bf9 |
| Outline | L, upper-right quarter removed | W 180.576 um, H 174.960 um | P10, 6130bf9 |
| SLVT share | at most 32% | 34.9% at placement; 28.8% routed, after recovery | P10, 6130bf9; R1, 2c945dd |
| Fanout | at most 24 sinks after routing | 11 at placement (`scripts/fanout_check.py`) | P10, 6130bf9 |
| Stage use | at least 60% of the period after routing | rotator stage 2 at 55.2% at placement (open) | P10, 6130bf9 |
| Static IR drop | within 3% | not analysed | |
| Routing, DRC, LVS | clean | overflow 0, 0 router violations, DRC and LVS pass | R1, S2 |
| Bench, coverage, mutants | sign-off bars | 11 runs pass; coverage passes; mutants 29 of 30 and 16 of 20 | `signoff --only`, 6130bf9 |
| Equivalence, crossings, gate simulation | sign-off checks | pass on a placed netlist | S1, c428ccd |
| Sign-off | SIGNOFF PASS | not reached (S2: FAIL on slack, slew, parasitics, power) | S2 |

## What is closed and what is open

The RTL, the bit-exact reference model, the self-checking testbench with
eleven runs, the constraints for both modes and the flow to GDS are in
place. Bench, coverage and mutants pass the sign-off bars, the four-state
reset simulation passes, the early sign-off run passes on the placed
database, and equivalence, crossings and gate-level simulation pass on a
placed netlist. Open items stand in `signoff/pending`: timing after
routing, the size against the plan, stage use, and the figures of a full
sign-off run. `make signoff` rebuilds every result to GDS and runs the
command and the project's own checks (floorplan, scan shift through every
chain, fanout, stage use, threshold mix, four-state reset).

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
It takes about 15 minutes on 8 threads (`THREADS=8`).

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
