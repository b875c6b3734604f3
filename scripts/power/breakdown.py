# =============================================================================
# breakdown.py
# Power breakdown tables from instance power and counts
# =============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

from activity import read_counts

# Stated macro power, by macro (Cornwallite-CHEST requirements, Implementation targets)
STATED_MW = {"fakeram_256x64": 4.0, "fakeram_256x128": 6.0}

SRAMS = ["u_dmrs_ram0", "u_dmrs_ram1", "u_trs_ram0", "u_trs_ram1", "u_kernel_ram"]
ROOTS = ["dsp_clk", "apb_clk"]


# Inputs

def read_power(path):
    """Instance power in mW: internal, switching, leakage."""
    try:
        # The report escapes brackets in names with a backslash, which JSON does not allow
        entries = json.loads(open(path).read().replace("\\", ""))
    except (OSError, ValueError) as error:
        sys.exit(f"breakdown: cannot read {path}: {error}")
    power = {}
    for entry in entries:
        name = entry["name"].replace("\\", "")
        power[name] = (entry["internal"] * 1e3, entry["switching"] * 1e3, entry["leakage"] * 1e3)
    return power


def read_instances(path):
    instances = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cell, kind, domain = line.rstrip("\n").split("\t")
            instances[name] = (cell, kind, domain)
    return instances


def read_nets(path):
    nets = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            index, net, driver, cell, unit = line.rstrip("\n").split("\t")
            nets[net] = (int(index), driver, cell, unit)
    return nets


def unit_of(name):
    match = re.match(r"(u_[a-z0-9_]+)/", name)
    return match.group(1) if match else "no unit (flow buffers)"


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else "macro"


def gate_sources(netlist, nets):
    """Clock port that feeds each clock gate, through buffers and inverters."""
    from probe import parse_netlist
    _, _, instances = parse_netlist(netlist)
    pins_of = {name: pins for _, name, pins in instances}
    sources = {}
    for cell, name, pins in instances:
        if not cell.startswith("ICG"):
            continue
        net = pins["CLK"][0]
        while net not in ROOTS:
            driver, driver_cell = nets[net][1], nets[net][2]
            if not re.match(r"(BUF|INV|CKINV|HB)", driver_cell):
                sys.exit(f"breakdown: clock gate {name} is fed through {driver} ({driver_cell})")
            net = next(bits[0] for pin, bits in pins_of[driver].items() if pin == "A")
        sources[name] = net
    return sources


# Tables

def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines += [rule, ""]
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def uw(value):
    return f"{value * 1e3:.1f}"


# Breakdown

def breakdown(options):
    counts = read_counts(options.counts)
    start, end, cycles = counts["window"]
    window_ns = end - start
    period_ns = counts["period"]
    nets = read_nets(options.nets)
    instances = read_instances(options.instances)
    power = {scenario: read_power(f"{options.power}/power_TT_{scenario}.json") for scenario in ("all", "idle", "clock")}
    leakage_ss = read_power(f"{options.power}/power_SS_leakage.json") if options.ss else None

    missing = set(instances) - set(power["all"])
    if missing:
        sys.exit(f"breakdown: {len(missing)} instances without power, e.g. {sorted(missing)[:3]}")

    def dynamic(scenario, name):
        internal, switching, _ = power[scenario][name]
        return internal + switching

    # Totals
    total = defaultdict(float)
    for name in instances:
        internal, switching, leakage = power["all"][name]
        total["internal"] += internal
        total["switching"] += switching
        total["leakage"] += leakage
    total_mw = total["internal"] + total["switching"] + total["leakage"]
    macros = [name for name, (cell, kind, _) in instances.items() if kind == "macro"]
    stated = sum(STATED_MW[instances[name][0]] for name in macros)
    by_class = defaultdict(float)
    for name, (cell, kind, _) in instances.items():
        by_class[kind] += sum(power["all"][name])

    summary = {"window_ns": window_ns, "cycles": cycles, "period_ns": period_ns, "total_mw": total_mw,
               "stated_mw": stated}
    report = []
    report.append(f"dsp_clk at {period_ns * 1e3:.0f} ps ({1.0 / period_ns:.3f} GHz). "
                  f"Window {start:.3f} to {end:.3f} ns, {window_ns:.3f} ns, {cycles} dsp_clk cycles, "
                  f"{counts['stream'][0]} RE beats, {counts['stream'][1]} estimate beats.\n")

    rows = [["Internal", mw(total["internal"]), mw(total["internal"])],
            ["Switching", mw(total["switching"]), mw(total["switching"])],
            ["Leakage", mw(total["leakage"]), mw(total["leakage"])]]
    for kind, label in (("clock", "Clock cells"), ("register", "Registers"), ("logic", "Combinational"),
                        ("macro", "SRAM macros"), ("physical", "Decap and filler")):
        with_stated = by_class[kind] + (stated if kind == "macro" else 0.0)
        rows.append([label, mw(by_class[kind]), mw(with_stated)])
    rows.append(["Total", mw(total_mw), mw(total_mw + stated)])
    report.append(table("The totals by component and by cell class are given below (mW).",
                        ["Group", "Without stated", "With stated"], rows))

    # SRAMs
    segments = defaultdict(lambda: defaultdict(lambda: [0, 0, 0, 0, 0]))
    for path, segment, *values in counts["srams"]:
        match = re.search(r"(u_[a-z_]+ram[0-9]?)", path)
        instance = match.group(1) if match else path
        for position, value in enumerate(values):
            segments[instance][segment][position] += value
    symbol_count = len(counts["symbols"])
    rows = []
    sram_rows = []
    for instance in SRAMS:
        name = f"{instance}/u_macro"
        if name not in power["all"]:
            sys.exit(f"breakdown: no power for {name}")
        clock_pin = power["clock"][name][0]
        other = dynamic("all", name) - clock_pin
        leakage = power["all"][name][2]
        own = STATED_MW[instances[name][0]]
        whole = [sum(segment[position] for segment in segments[instance].values()) for position in range(5)]
        symbols_in_window = symbol_count if counts["stream"][0] else 0
        per_symbol = [sum(segments[instance][segment][position] for segment in range(1, symbols_in_window + 1))
                      / max(symbols_in_window, 1) for position in range(5)]
        rows.append([instance, mw(clock_pin), mw(other), mw(leakage), mw(clock_pin + other + leakage),
                     mw(clock_pin + other + leakage + own)])
        sram_rows.append([instance, whole[0], whole[1], whole[2], whole[3], whole[4],
                          f"{per_symbol[1]:.0f}", f"{per_symbol[2]:.0f}", f"{per_symbol[3]:.0f}",
                          f"{100.0 * whole[3] / max(whole[0], 1):.1f}"])
        summary[f"sram_{instance}"] = {"clock_pin_mw": clock_pin, "edges": whole[0], "reads": whole[1],
                                       "writes": whole[2], "idle": whole[3], "repeat_reads": whole[4]}
    report.append(table("The SRAM macros' power is given below (mW). It rests on the macros' typical-only "
                        "views and is an estimate.",
                        ["SRAM", "Clock pin", "Other pins", "Leakage", "Without stated", "With stated"], rows))
    if not counts["stream"][0]:
        symbol_count = 0
    report.append(table("The SRAM accesses counted in the simulation are given below: clock edges, reads, "
                        "writes, idle edges (enable low) and repeat reads (a read of an address that was "
                        f"already read since its last write), for the window and per symbol over the "
                        f"{symbol_count} symbols.",
                        ["SRAM", "Edges", "Reads", "Writes", "Idle", "Repeat reads", "Reads/symbol",
                         "Writes/symbol", "Idle/symbol", "Idle %"], sram_rows))
    if symbol_count and counts["stream"][0]:
        rows = []
        for segment in range(1, symbol_count + 1):
            number, symbol, begin, beats = counts["symbols"][segment - 1]
            row = [symbol, beats]
            for instance in SRAMS:
                values = segments[instance][segment]
                row.append(f"{values[1]}/{values[2]}/{values[3]}")
            rows.append(row)
        report.append(table("Reads, writes and idle edges of each SRAM by symbol are given below. A symbol "
                            "runs from its first RE beat to the next symbol's first RE beat.",
                            ["Symbol", "Beats"] + SRAMS, rows))

    # Clock network by domain
    apb_cycles = 0
    if "apb_clk" in nets:
        apb_cycles = counts["nets"][nets["apb_clk"][0]][0] / 2
    gate_output = {}
    for net, (index, driver, cell, _) in nets.items():
        if cell.startswith("ICG"):
            gate_output[driver] = index
    gate_source = gate_sources(options.netlist, nets)
    domains = defaultdict(lambda: defaultdict(float))
    for name, (cell, kind, domain) in instances.items():
        if kind not in ("clock", "register", "macro") or not domain:
            continue
        record = domains[domain]
        if kind == "clock" and cell.startswith("ICG"):
            record["gate"] += dynamic("all", name)
        elif kind == "clock":
            record["tree"] += dynamic("all", name)
            record["buffers"] += 1
        elif kind == "register":
            record["registers"] += 1
            record["register_clock"] += power["clock"][name][0]
            record["register_data"] += dynamic("all", name) - power["clock"][name][0]
        else:
            record["macro_clock"] += power["clock"][name][0]
            record["macros"] += 1
    rows = []
    for domain in sorted(domains, key=lambda key: (key not in ROOTS, key)):
        record = domains[domain]
        if domain in gate_output:
            edges = counts["nets"][gate_output[domain]][0] / 2
            base = apb_cycles if gate_source[domain] == "apb_clk" else cycles
            duty = f"{100.0 * edges / max(base, 1):.2f}"
        else:
            duty = "100 (ungated)"
        clock_total = record["gate"] + record["tree"] + record["register_clock"] + record["macro_clock"]
        rows.append([domain, int(record["registers"]), int(record["buffers"]), duty, uw(record["gate"]),
                     uw(record["tree"]), uw(record["register_clock"]), uw(record["macro_clock"]), uw(clock_total)])
        summary.setdefault("domains", {})[domain] = {"duty": duty, "clock_mw": clock_total,
                                                     "registers": record["registers"]}
    report.append(table("The clock network is given below by gating domain (uW): the clock gate cell, the "
                        "buffers below it, the register and SRAM clock pins it drives (clock toggles alone), "
                        "and the duty, which is the share of cycles of its source clock in which the gate "
                        "passed an edge.",
                        ["Domain", "Registers", "Buffers", "Duty %", "Gate", "Tree", "Register pins",
                         "SRAM pins", "Clock total"], rows))

    # Registers and logic by unit
    units = defaultdict(lambda: defaultdict(float))
    for name, (cell, kind, domain) in instances.items():
        if kind not in ("register", "logic"):
            continue
        record = units[unit_of(name)]
        record[kind + "_all"] += dynamic("all", name)
        # Clock pins on the ungated tree keep the clock's activity in every scenario
        root_clock = power["clock"][name][0] if kind == "register" and domain in ROOTS else 0.0
        record[kind + "_idle"] += dynamic("idle", name) - root_clock
        record[kind + "_count"] += 1
        if kind == "register":
            record["register_clock"] += power["clock"][name][0]
    rows = []
    for unit in sorted(units, key=lambda key: -(units[key]["register_all"] + units[key]["logic_all"])):
        record = units[unit]
        data = record["register_all"] - record["register_clock"] + record["logic_all"]
        idle = record["register_idle"] + record["logic_idle"]
        rows.append([unit, int(record["register_count"]), int(record["logic_count"]), uw(record["register_clock"]),
                     uw(record["register_all"] - record["register_clock"]), uw(record["logic_all"]),
                     uw(idle), f"{100.0 * idle / data:.1f}" if data > 0 else "-"])
    report.append(table("Registers and combinational cells are given below by unit (dynamic uW). "
                        "No-beat is the power of the data toggles counted at edges after which none of the "
                        "unit's stage registers holds a beat, and its share is of the unit's data power "
                        "(register data pins and combinational cells).",
                        ["Unit", "Registers", "Cells", "Register clock pins", "Register data", "Combinational",
                         "No-beat", "No-beat %"], rows))

    # Leakage by flavour and unit
    groups = defaultdict(lambda: [0.0, 0.0, 0])
    unit_leakage = defaultdict(lambda: [0.0, 0.0])
    for name, (cell, kind, domain) in instances.items():
        key = flavour(cell) if kind != "physical" else f"{flavour(cell)} decap and filler"
        groups[key][0] += power["all"][name][2]
        groups[key][1] += leakage_ss[name][2] if leakage_ss else 0.0
        groups[key][2] += 1
        label = "SRAM macros" if kind == "macro" else ("decap and filler" if kind == "physical" else unit_of(name))
        unit_leakage[label][0] += power["all"][name][2]
        unit_leakage[label][1] += leakage_ss[name][2] if leakage_ss else 0.0
    rows = [[key, value[2], mw(value[0]), mw(value[1]) if leakage_ss else "-"] for key, value in sorted(groups.items())]
    rows.append(["Total", sum(value[2] for value in groups.values()), mw(sum(value[0] for value in groups.values())),
                 mw(sum(value[1] for value in groups.values())) if leakage_ss else "-"])
    report.append(table("Leakage is given below by threshold flavour (mW). The SRAM leakage is the "
                        "typical view's at both corners and is an estimate.",
                        ["Flavour", "Cells", "TT", "SS"], rows))
    rows = [[key, mw(value[0]), mw(value[1]) if leakage_ss else "-"]
            for key, value in sorted(unit_leakage.items(), key=lambda item: -item[1][0])]
    report.append(table("Leakage is given below by unit (mW).", ["Unit", "TT", "SS"], rows))
    summary["leakage_mw"] = total["leakage"]

    # Partition of the total
    groups = defaultdict(float)
    for name, (cell, kind, domain) in instances.items():
        leakage = power["all"][name][2]
        groups["Leakage"] += leakage
        value = dynamic("all", name)
        if kind == "clock" and cell.startswith("ICG"):
            groups["Clock gate cells"] += value
        elif kind == "clock" and domain in ROOTS:
            groups["Clock tree above the gates"] += value
        elif kind == "clock":
            groups["Clock trees below the gates"] += value
        elif kind == "register":
            clock_pin = power["clock"][name][0]
            groups["Register clock pins, ungated" if domain in ROOTS else "Register clock pins, gated"] += clock_pin
            groups["Register data"] += value - clock_pin
        elif kind == "macro":
            groups["SRAM clock pins"] += power["clock"][name][0]
            groups["SRAM other pins"] += value - power["clock"][name][0]
        elif kind == "logic":
            groups["Combinational"] += value
        else:
            groups["Decap and filler"] += value
    rows = [[key, mw(value)] for key, value in groups.items()]
    rows.append(["Total without stated macro power", mw(total_mw)])
    rows.append(["Stated macro power", mw(stated)])
    rows.append(["Total with stated macro power", mw(total_mw + stated)])
    summary["groups"] = dict(groups)
    report.append(table("The total is split below into groups that add up to it (mW).", ["Group", "mW"], rows))

    open(options.output, "w").write("\n".join(report))
    json.dump(summary, open(options.summary, "w"), indent=1)
    print("\n".join(report))


def slot_energy(options):
    workload = json.load(open(options.slot[0]))
    between = json.load(open(options.slot[1]))
    periods = [summary.get("period_ns") for summary in (workload, between)]
    if None in periods:
        sys.exit("breakdown: a summary has no dsp_clk period; run its breakdown again")
    if abs(periods[0] - periods[1]) > 1e-6:
        sys.exit(f"breakdown: the workload run is at {periods[0] * 1e3:.0f} ps and the between-slot run at "
                 f"{periods[1] * 1e3:.0f} ps")
    rows = []
    for rate, slot_ns in (("15 kHz", 1.0e6), ("30 kHz", 0.5e6)):
        rest = slot_ns - workload["window_ns"]
        row = [rate, f"{slot_ns / 1e3:.1f}"]
        for stated in (False, True):
            run_nj = (workload["total_mw"] + (workload["stated_mw"] if stated else 0.0)) * workload["window_ns"] * 1e-3
            rest_nj = (between["total_mw"] + (between["stated_mw"] if stated else 0.0)) * rest * 1e-3
            row += [f"{run_nj:.1f}", f"{rest_nj:.1f}", f"{run_nj + rest_nj:.1f}", f"{(run_nj + rest_nj) / slot_ns * 1e3:.2f}"]
        rows.append(row)
    text = table(f"The energy of one slot at a dsp_clk of {periods[0] * 1e3:.0f} ps is given below: "
                 "the workload run and the between-slot power for "
                 "the rest of the slot (nJ, and the slot's mean power in mW). SRAM figures rest on the typical "
                 "views and the stated power, and are estimates.",
                 ["Slot", "us", "Run nJ", "Rest nJ", "Slot nJ", "Mean mW",
                  "Run nJ (stated)", "Rest nJ (stated)", "Slot nJ (stated)", "Mean mW (stated)"], rows)
    open(options.output, "w").write(text)
    print(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts")
    parser.add_argument("--nets")
    parser.add_argument("--instances")
    parser.add_argument("--netlist")
    parser.add_argument("--power", help="folder of the instance power files")
    parser.add_argument("--ss", action="store_true", help="add SS leakage from power_SS_leakage.json")
    parser.add_argument("--summary")
    parser.add_argument("--slot", nargs=2, metavar=("WORKLOAD", "BETWEEN"), help="slot energy from two summaries")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    if options.slot:
        slot_energy(options)
    else:
        for name in ("counts", "nets", "instances", "netlist", "power", "summary"):
            if getattr(options, name) is None:
                sys.exit(f"breakdown: --{name} is required")
        breakdown(options)


if __name__ == "__main__":
    main()
