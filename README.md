# Cornwallite-CHEST

Cornwallite-CHEST is the DMRS/TRS channel estimator of a single-antenna 5G
RedCap modem. It takes the demapper's resource elements on a 32-bit
AXI4-Stream at one per cycle, estimates the channel on the DMRS pilots,
tracks timing and frequency drift on the TRS pilots, interpolates across
frequency with a 6-tap real Wiener filter and delivers one estimate per
resource element after a fixed 24 cycles. It is one flat block, `chest`, on
the ASAP7 kit at 1.125 GHz (889 ps) on `dsp_clk`, with an APB register file
on the asynchronous 100 MHz `apb_clk`, five SRAM macros and an L-shaped
outline whose upper-right quarter is left to the FFT engine's buffer SRAMs.

![Routed layout of release 1.3 after the ECO stage, run E25; spare clusters in green](runs/e25_final.png)

## Releases

Release 1.3 is a 1.2 GHz (833 ps) speed grade of the same block, on one
database with the 1.125 GHz grade. Each grade has its own sign-off
configuration (`signoff/chest.toml` at 889 ps, `signoff/chest_1g2.toml` at
833 ps). The flow implements 833 ps, and the ECO stage balances the clock
tree's gating domains on the routed database to within 4 ps of release
1.2's mean arrival. Its RTL is that of commit a3b4f5e: a count that a lone
`dsp_clk` reset clears while not 0 is reported once, whatever further
resets cut the words that carry it, and every apply is taken behind a hold,
at the earliest at the edge after the 64th beat-free edge, as release 1.2
states, so that
one that clears ENABLE never changes `s_axis_re_tready` inside a symbol
(Specification, section 8.4). F16 is the flow of that RTL on a fresh clone
with an empty `build/`, on 8 threads in 71 minutes, and E25 the ECO stage
of commit 9602ad5 on it in the same clone, three rounds in 54 minutes
(`runs/e25_apply_gap_64.rst`). On E25 both configurations gave SIGNOFF
PASS with `--record` (S41 and S42, 28 checks each: setup +59.0 ps at SS at
889 ps and +3.0 ps at 833 ps, hold +15.0 ps at FF), whose figures
`runs/signoff.csv` holds, the own checks passed, and `make handoff` built
the views of both grades with every read-back passing. Commit 6082695 adds those
figures and changes no flow input, and is release 1.3: in the same clone
at 6082695, `make eco` ran no stage, and `signoff run --release` of both
configurations (S43 and S44) passed the release bars with nothing open
(SIGNOFF PASS, 29 checks each, `record` among them).
The budget that set the 1.3 changes is recorded in `runs/a1_budget_833.rst`.

Release 1.2 is commit 2798981 and was signed off by its own release run
(`runs/s22_release_1_2.rst`). It makes the block ready for metal-only ECOs
at the same function, as a drop-in for 1.1: the same ports, pins, outline,
latency of 24 cycles and hand-off views, with its LEF equal to 1.1's. It
adds 1,176 spare cells in 84 clusters, a read-only REVISION register at
0x054 whose metal revision field is read from pairs of tie cells, and a
scripted metal-only ECO stage (`make eco-metal`, described in the Metal-Only
ECO note, `doc/metal_eco.rst`) with its test `eco/revision_m1`. Its RTL is
frozen at commit a30262e, and its flow at commit 35396f8; commit 2798981
adds only the recorded sign-off figures. On a fresh clone of 2798981 with no `build/`,
`make signoff THREADS=8` (runs F10, E16 and S24, 71 minutes), `make
handoff` and `signoff run signoff/chest.toml --release` (run S25) ran in
turn: SIGNOFF PASS with 29 checks passed, the project's own checks and
every hand-off read-back passing, and the release bars passed with nothing
open (S25, SIGNOFF PASS, 29 checks). A run of its own with `--record` (S26,
SIGNOFF PASS, 28 checks) wrote `runs/signoff.csv` equal to the committed
file. The first release run, of 35396f8 (F9, E15, S22), failed only
`record`, since the recorded figures were still release 1.1's and the cell
area had grown by 2.8%; its `--record` run S23 gave the figures that
2798981 commits. Its open items are listed under Closed and open below.

Release 1.1 is commit cfcdb3a and was signed off by its own release run
(`runs/s17_release_1_1.rst`). It lowers the power at the same function, as
a drop-in for 1.0: the same ports, pins, outline, latency of 24 cycles and
hand-off views. Each SRAM's clock is gated by its accesses, the interpolator
holds the two kernel words that serve almost every beat, and the ECO stage
swaps cells with slack to a higher threshold. Its RTL is frozen at commit
9587f13, and its flow at commit 4ba16da; the commits after 4ba16da up to
cfcdb3a change documents only. It stays buildable from its own commit.

Release 1.0 is commit ddb6247 and was signed off by its own release run
(`runs/s11_release_1_0.rst`). It stays buildable from its own commit.

## Targets and results

Each measured figure names the run and commit that made it. The runs are
listed in `runs/runs.rst`. For release 1.2, F10, E16, S24 and S25 are its
release run on a clean checkout of 2798981 (`runs/s22_release_1_2.rst`);
F10's and E16's DEFs equal those of F9 and E15, the first release run of
35396f8, and B4 is the power breakdown on E15. For release 1.3, F16 and E25 are the flow
and ECO stage on a fresh clone (RTL of a3b4f5e, ECO stage of 9602ad5), S41
and S42 the `--record` sign-off runs on E25, S43 and S44 its release runs,
and B8 `make power-breakdown idle-power` on E25 at both grades
(`runs/e25_apply_gap_64.rst`). The earlier bases of 1.3, E20, E21 and E23,
are recorded in `runs/e20_status_reset.rst`,
`runs/f14_release_run_1_3.rst` and
`runs/e23_count_report_and_apply_hold.rst`. For release 1.0, F4, E4 and
S11 are its release run on a clean checkout (S9 on E3 gave the same
figures). For release 1.1,
F7, E10, S17, S18 and S19 are its release run on a clean checkout of
cfcdb3a. E10's DEF equals that of E9, the ECO stage of commit 4ba16da in the
working checkout, and S17 gave the same figures as S15 on E9. B2 is the
project's power breakdown on E7, whose ECO changed as many cells in its two
rounds (277 and 11) and gave the same sign-off timing and power as E9.

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3, E25 |
|---|---|---|---|---|---|
| `dsp_clk` setup at SS | 889 ps, slack >= 0 | +34.6 ps (S11, ddb6247) | +6.9 ps (S17, cfcdb3a) | +12.7 ps (S24, 2798981) | +59.0 ps at 889 ps (S41), +3.0 ps at 833 ps (S42), 9602ad5 |
| Hold at every corner | slack >= 0 | +3.1 ps FF (S11) | +10.0 ps FF (S17) | +11.6 ps FF (S24) | +15.0 ps FF (S41, S42) |
| Estimate latency | fixed, at most 32 cycles | 24 in every run, 11 runs (S11) | 24 in every run, 12 runs (S17) | 24 in every run, 12 runs (S24) | 24 in every run, 12 runs (S41) |
| Symbol spacing | at most 1,300 cycles | 1,272 (S11) | 1,272 (S17) | 1,272 (S24) | 1,272 (S41) |
| Workload power, TT, with the stated 22 mW of macro power | at most 44 mW in 1.1 | 54.60 mW (S11) | 39.11 mW (S17) | 39.21 mW (S24) | 39.40 mW at 889 ps (S41), 40.36 mW at 833 ps (S42) |
| Workload power, TT, without it | at most 22 mW in 1.1 | 32.60 mW (S11) | 17.11 mW (S17) | 17.21 mW (S24) | 17.43 mW at 889 ps, 18.40 mW at 833 ps (B8 on E25) |
| Power between slots, without it | at most 2.5 mW in 1.1 | 16.71 mW (B1 on E3) | 1.24 mW (B2 on E7) | 1.29 mW (B4 on E15) | 1.30 mW at 889 ps, 1.34 mW at 833 ps (B8) |
| Cell leakage at TT, without the SRAM views' 0.645 mW | at most 0.15 mW in 1.1 | 0.218 mW (B1) | 0.041 mW at TT, 0.344 mW at SS (B2) | 0.045 mW at TT, 0.362 mW at SS, spares in (B4) | 0.037 mW at TT, 0.329 mW at SS, spares in (B8) |
| Slot energy at 15 kHz, without stated power | | 17,016 nJ (B1) | 1,555 nJ (B2) | 1,606 nJ (B4) | 1,618 nJ at 889 ps, 1,656 nJ at 833 ps (B8) |
| Size | about 50,000 cells (estimate) | 64,743 synthesized (F4) | 65,227 synthesized (F5) | 65,371 synthesized; 70,242 placed, with 1,176 spares in 84 clusters (1.67%) (F10, E16) | 63,345 synthesized; 68,914 placed, with 1,162 spares in 83 clusters (1.69%) (S41, E25) |
| Outline | L, fixed at RTL freeze | W 180.576 um, H 174.960 um, die area 31,593.6 um2 (goal at most 31,594) | the same, LEF equal to 1.0's (`make handoff` on E10) | the same, LEF equal to 1.1's (`make handoff` on E16) | the same; LEF equal to E23's, the one written from 1.2's floorplan database (`make handoff` on E25) |
| Utilization, densities | 54% at the start; lower half and upper-left quarter near the same | 55.9% routed; 43.8% and 49.5% (E4) | 56.2% routed; 44.8% and 49.0% (E10) | 57.3% routed; 46.0% and 50.4% (E16) | 56.8% routed; 46.2% and 48.0% (E25) |
| SLVT share | at most 32% | 28.5% (E4) | 0.9% (E10) | 1.3% (E16) | 0.6% (E25) |
| Register fanout | at most 24 sinks after routing | 17 (E4) | 17 (E10) | 12 (E16) | 14 (E25) |
| Stage use | at least 60% of the period after routing | 60.5%, rotator stage 2 (E4) | 79.0%, rotator stage 2 (E10) | 83.4%, rotator stage 2 (E16) | 85.5% at 889 ps and 91.2% at 833 ps, rotator stage 2 (E25) |
| Static IR drop | within 3% per rail | 0.79% VDD, 0.87% VSS (S11) | 0.46% VDD, 0.52% VSS (S17) | 0.46% VDD, 0.52% VSS (S24) | 0.46% VDD, 0.52% VSS (S41) |
| Clock, `dsp_clk` | trunk from the left edge, then the tree | latency 351.6 ps SS; skew 46.2 ps; port-register skew 21.5 ps (limit 44.45 ps); slew 24.3 ps at TT (S11) | latency 362.2 ps SS; skew 56.3 ps; port-register skew 23.7 ps; slew 57.0 ps at TT, limit 60 ps (S17) | latency 379.9 ps SS; skew 69.4 ps; port-register skew 36.2 ps; slew 30.8 ps at TT (S24) | latency 378.1 ps SS; skew 33.3 ps; port-register skew 12.2 ps (limit 41.65 ps at 833 ps); slew 32.8 ps at TT (S41) |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass (E4, S11) | 0 router violations, DRC and LVS pass (E10, S17); DRC clean in all 261 die windows over 43 draws (D2) | 0 router violations, DRC and LVS pass (E16, S24) | 0 router violations, DRC and LVS pass (E25, S41 to S44); DRC clean in 186 of 261 die windows over 6 draws (S43, D6) |
| Bench, coverage, mutants | sign-off bars | 11 runs pass; lines 98.6%, branches 97.3%; mutants 29 of 30 and 17 of 20 (S11) | 12 runs pass; lines 98.7%, branches 97.4%; mutants 28 of 30 and 16 of 20 (S17) | 12 runs pass; lines 98.7%, branches 97.4%; mutants 27 of 30 and 16 of 20 (S24) | 12 runs pass; lines 98.9%, branches 98.1%; mutants 28 of 30 and 15 of 20 (S41) |
| Sign-off | SIGNOFF PASS | PASS, 29 checks, own checks pass (S11, clean checkout) | PASS, 29 checks, own checks pass (S17, clean checkout); release bars PASS (S18) | PASS, 29 checks, own checks pass (S24, clean checkout); release bars PASS (S25) | PASS, 29 checks, own checks pass, at both grades, release bars PASS (S43, S44, clean checkout of 6082695); 28 checks with --record (S41, S42) |

The SRAM paths, the SRAM power and the drop rest on the macros'
typical-only views and stated power, and are estimates. The sign-off DRC
runs its deck on a sample of the die's windows, as the command does; run D2
drew every window of release 1.1's die at least once, and run D3, with the
same 43 seeds on release 1.2's E16, 258 of its 261 windows, each with 0
violations (`runs/d3_drc_coverage_e16.rst`). Run D4, the same seeds on
release 1.3's E21, drew 238 of the 261 windows, each with 0 violations
(`runs/f14_release_run_1_3.rst`), and run D5, the first six of them on
E23, 185 windows, each with 0 violations
(`runs/e23_count_report_and_apply_hold.rst`). On release 1.3's E25, S43's
draw and run D6, five more of those seeds, drew 186 windows, each with 0
violations (`runs/e25_apply_gap_64.rst`).

## Closed and open

Closed in release 1.1: the power breakdown before and after the change
(runs B1 and B2, specification section 9.5), the SRAM clock gates, the held
kernel words and their case `kernel_rewrite`, the threshold recovery, the
cause of the ECO router's first-pass violations (run E5), the cause of the
thin hold into `u_dmrs_ram0` and its fix (run H1), the ECO's second round
with its extraction in a session of its own (runs E7 and E9), early and
late Liberty views with the port wire in, the release run on a clean
checkout (F7, E10, S17, S18 and S19), and sign-off DRC over all 261 windows
of the die on release 1.1's layout, in 43 draws with 0 violations each (run
D2).

Closed in release 1.2: the REVISION register and its tie pairs, kept
through the floorplan stage and checked in the final database
(specification section 11.1); the spare clusters with their reach, list and
report (sections 11.2 to 11.9, `doc/spare_cells.csv`); the metal-only ECO
stage and its test `eco/revision_m1`, repeated on the release run's base
(run M3) with its own sign-off and recorded figures (runs S27 and S28,
Metal-Only ECO note); the threshold recovery's setup floor raised from
10 ps to the 37 ps that the test's cost asks for, and the hold repairs
aimed 15 ps past zero for the 12 ps that it asks for; the cause of 1.1's
57.0 ps clock slew and its fix at the tree, 30.8 ps (specification section
10.5); a check that the hand-off `chest.v` is the netlist that the sign-off
gate simulation ran (`make handoff`); one shared file for the scratch
routing and splice of both ECO stages (`flow/eco_splice.tcl`); and the
release run on a clean checkout (F10, E16, S24, S25 and S26).

Closed in release 1.3: the 833 ps grade on the same database as the
889 ps grade, with its own sign-off configuration and hand-off SDC views;
the clock balance of the gating domains on the routed database; the power
at both grades with leakage by flavour (B8); counts that a lone `dsp_clk`
reset clears while not 0, which the first status word after the reset
reports, once whatever further resets cut the words that carry it (bench
run `kernel_rewrite`, second part and the sweep of its third part); an
apply that clears ENABLE, which refuses a symbol whole or takes it whole,
taken again in the first gap of 64 cycles as release 1.2 states (the apply
gaps of `kernel_rewrite`'s third part); the ECO rounds' setup repair aimed
3 ps past zero, after E24 ended 0.77 ps short at 833 ps; hold at FF of
+15.0 ps against the 12 ps that a metal-only change asks for; the hand-off
views of both grades, with a LEF byte for byte the one that the hand-off
script writes from release 1.2's floorplan database; the spare list
`doc/spare_cells.csv` written from E25; the integration notes (section 14)
and the latency note for release 1.3; and the release run on a clean
checkout (F16, E25, S41 to S44).

Open in release 1.3: setup at SS at 833 ps is +3.0 ps (S42), within its bar
of 0 but short of the 37 ps that a metal-only change reading any net asks
for; at 889 ps it is +59.0 ps (S41). E25's ECO stage ran from 9602ad5 on
F16, which the flow of a3b4f5e built, in the same clone; no single clean
run of 6082695 from synthesis was made, and release 1.2's own final LEF
was not rebuilt to compare. The sign-off DRC has drawn 186 of
E25's 261 windows (S43 and D6), so 75 windows are not shown as
checked on the release layout. The metal-only ECO test `eco/revision_m1`
runs at release 1.2's commit 2798981 (run M3), and its figures in
`runs/signoff.csv` are M3's on release 1.2's E15. On E20 it stops at its
spare selection (run M4), since 23 registers of `u_track_loop` that
synthesis names by number are numbered differently in the patched copy,
and the change then asks for 340 spares (`runs/e20_status_reset.rst`); it
was not run on E23 or E25. The bench runs only 6 taps, since the testbench
fixes `NUM_TAPS`, so 10 taps is reached by no bench run. The sweep of
`kernel_rewrite` detects a report that comes twice only where the second
comes after the list has cleared the first; on the RTL before the mend it
failed at second-reset gaps of 55 to 80 cycles at 889 ps and 54 to 80 at
833 ps.

After release 1.3, commit 11543d8 changes the bench and the sign-off
configuration only. The second part of `kernel_rewrite` now steps a symbol
back by 293 symbols, from slot 31 to slot 0, so that the top Booth digit of
the symbol distance is negative, and gives the CORDIC a TRS pair whose
time sum is 1, whose vectoring meets rounding ties of a negative y. The
`faults` check plants two one-line faults of `track_loop` there, and the
bench catches both: `kernel_rewrite` fails 10 and 71 estimate beats, and
the other runs pass (S45, `runs/s45_loop_edge_faults.rst`). Without the new
part, neither fault is caught (S46). No layout or full sign-off run was
made of this commit. A full sign-off run now also runs `faults`, which the
release runs of 1.3 did not have.

Open in release 1.2: the clock skew is 69.4 ps (56.3 ps in 1.1). The chain
trim now keeps the buffers ahead of the Gold generator's clock gate, whose
registers came from 41.6 ps before the registers' mean to the mean, but the
trim's estimate misjudges a domain by its depth once routed, and the
rotator's registers, 10 cells deep behind a gate that no chain feeds, now
arrive 34.9 ps early. The
port-register skew that they set rose to 36.2 ps, within its limit of
44.45 ps (`runs/s22_release_1_2.rst`). The worst `dsp_clk` paths keep
+12.7 ps of setup slack at SS against the 37 ps that a metal-only change
reading any net asks for, and hold at FF is +11.6 ps against 12 ps
(Metal-Only ECO note, section 5). The ECO's sign-off configuration
`signoff/chest_eco_metal.toml` repeats the entries of `signoff/chest.toml`
that are not locked; a shared included file with all but their `[vars]`,
`[files]` and `[frozen]` tables would serve both, and was not made in 1.2.
Three windows of 1.2's die, (11, 5), (16, 6) and (17, 3), are not shown
as checked by sign-off DRC (D3). One M4 overlap of 12 nm at minimum
spacing, flagged only by a stock rule on release 1.0's layout, was not
settled (D1). The ECO router's
fixed cost, pin access over the whole block and two passes over every
routed tile, still sets most of the ECO stage's time (E5). Six mutants that
no port shows are listed in `tests/cases/README.rst`, with a seventh that
is equivalent to the design and survives when its proof does not finish
(S20). The size
is above the requirements' estimate of about 50,000 cells; the
specification (section 1) gives the corrected plan per unit.

## Release 1.1

Release 1.1 is commit cfcdb3a. On a fresh clone of it with no `build/`,
`make signoff THREADS=8` (runs F7, E10 and S17, 85 minutes), `make handoff`
and `signoff run signoff/chest.toml --release` (run S18, 16 minutes) ran in
turn: SIGNOFF PASS with 29 checks passed, the project's own checks and every
hand-off read-back passing, and the release bars passed with nothing open
(SIGNOFF PASS, 29 checks). A run of its own with `--record` (S19, SIGNOFF
PASS, 28 checks) wrote `runs/signoff.csv` equal to the committed file. Other
runs shared the machine throughout. The run is recorded in
`runs/s17_release_1_1.rst`. The first release run of 1.1, at commit 7e640ea,
failed routing, DRC and LVS and is recorded with its fix in
`runs/s14_release_1_1_run.rst`.

## Release 1.0

Release 1.0 is commit ddb6247. On a fresh clone of it with no `build/`,
`make signoff` (runs F4, E4 and S11), `make handoff` and
`signoff run signoff/chest.toml --release` (run S12) ran in turn: SIGNOFF
PASS with 29 checks passed, the project's own checks and every hand-off
read-back passing, and the release bars passed with nothing open (SIGNOFF
PASS, 29 checks, in 102 minutes for the whole run). The run is recorded in
`runs/s11_release_1_0.rst`.

## Hand-off views

The hand-off views are built by `make handoff` after `make signoff`, into
`build/handoff`, and none is committed:

| View | File |
|---|---|
| GDS with fill | `chest.gds` |
| LEF abstract, notch free | `chest.lef` |
| Liberty, functional mode, early and late views per corner | `chest_ss_min.lib`, `chest_ss_max.lib`, `chest_ff_min.lib`, `chest_ff_max.lib` |
| Netlist for simulation, and with physical cells for LVS | `chest.v`, `chest_lvs.v` |
| Extracted parasitics | `chest_rc0.spef` |
| Constraints by grade and mode, plain numbers | `chest_func.sdc`, `chest_shift.sdc` (889 ps), `chest_1g2_func.sdc`, `chest_1g2_shift.sdc` (833 ps) |
| Scan chains | `chest_scan_chains.txt` |

Release 1.0's views had one Liberty file per corner (`chest_ss.lib`,
`chest_ff.lib`). The integration notes (`doc/integration.rst`) and the
latency note (`doc/latency.rst`) go with the views.

## Build

| Command | What it does |
|---|---|
| `make ci` | the test command below |
| `make final` | synthesis to GDS (`build/flow/results/asap7/chest/base`) |
| `make eco` | the ECO stage on the routed database, with its final report and GDS (`.../base_eco`) |
| `make eco-metal METAL_ECO=NAME` | a metal-only ECO from the patch `eco/NAME/change.patch` on the routed base, with its own checks and `signoff run signoff/chest_eco_metal.toml` |
| `make signoff` | everything above, then the project's own checks and `signoff run` of `signoff/chest.toml` (889 ps) and `signoff/chest_1g2.toml` (833 ps) |
| `make handoff` | the hand-off views of the signed-off database in `build/handoff` |
| `make power-breakdown`, `make idle-power` | power of the workload run and between slots from a simulation of the final netlist, in `build/power` |
| `make own-checks` | the project's own checks on the final database |

Each flow stage runs again only when its inputs' content changes, so a
fresh checkout with an existing `build/` keeps its results. `THREADS`
(default 8) sets the flow's thread count.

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
`signoff run signoff/chest.toml --only lock,design,bench,coverage,mutants,faults`,
then the flow through placement, which stops on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an open supply, the
floorplan and scan check, and `signoff run --early` on the placed database.
The `faults` check plants each one-line fault of `tests/faults/` in a copy
of the project and passes only where the bench run `kernel_rewrite` then
fails (`tests/cases/README.rst`, Faults).
It took 13 minutes 30 seconds on a clean checkout of commit 11543d8 with
an empty HOME and the default 8 threads, with no other run on the machine.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the four-state reset bench |
| `model/` | reference model, Wiener kernels and the case generator |
| `tests/cases/` | cases written by `model/gen_cases.py` |
| `tests/faults/` | RTL faults that the sign-off `faults` check plants, each of which the bench must catch |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | flow settings by stage, floorplan generator, power grid and scan scripts |
| `scripts/` | checks and reports of the project's own |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes and latency note |
| `runs/` | run table, run records and layout picture |
