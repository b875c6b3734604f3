# =============================================================================
# cost.py
# Cost table of a metal-only change, base against ECO
# =============================================================================

import argparse
import json
import os


def read_figures(path):
    figures = {"net": {}, "pin": {}, "clock": {}, "tree": {}, "length": {}, "load": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "corner":
                continue
            kind, name = fields[0], fields[1]
            if len(fields) > 2 and fields[2] == "absent":
                continue
            if kind == "length":
                figures["length"][name] = float(fields[2])
                continue
            values = dict(zip(fields[2::2], fields[3::2]))
            if kind in ("clock", "tree"):
                values = {"sinks": fields[3], "slew": fields[5], "early": fields[7], "late": fields[8]}
            figures[kind][name] = values
    return figures


def number(text):
    return None if text in (None, "-") else float(text)


def change(before, after):
    if before is None or after is None:
        return "-"
    return f"{after - before:+.1f}"


def text(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--selection", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--label", help="title of the table, by default the change's folder")
    arguments = parser.parse_args()

    figures = {(side, corner): read_figures(os.path.join(arguments.folder, f"{side}.{corner}.txt"))
               for side in ("base", "eco") for corner in ("SS", "FF", "TT")}
    lengths = {side: read_figures(os.path.join(arguments.folder, f"{side}.length.txt"))["length"]
               for side in ("base", "eco")}
    with open(arguments.selection) as handle:
        selection = json.load(handle)

    label = arguments.label or os.path.basename(os.path.dirname(arguments.folder.rstrip('/')))
    lines = [f"Cost of the metal-only change ({label})", ""]

    # Spares
    masters = {}
    for spare in selection["spares"]:
        masters[spare["master"]] = masters.get(spare["master"], 0) + 1
    lines.append(f"Spares used: {len(selection['spares'])} "
                 f"({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))})")
    for spare in selection["spares"]:
        lines.append(f"  {spare['spare']:24s} {spare['master']:22s} ({spare['x']:.2f}, {spare['y']:.2f})")
    lines.append("")

    # Wire and slack through each touched net
    base_nets = figures[("base", "SS")]["net"]
    eco_nets = figures[("eco", "SS")]["net"]
    added = 0.0
    rows = []
    worst = {"setup_before": None, "setup_after": None, "hold_before": None, "hold_after": None}
    largest = {"setup": None, "hold": None}
    for name in sorted(set(base_nets) | set(eco_nets) | set(lengths["eco"])):
        length_before = lengths["base"].get(name, 0.0)
        length_after = lengths["eco"].get(name, 0.0)
        added += length_after - length_before
        setup_before = number(figures[("base", "SS")]["net"].get(name, {}).get("setup"))
        setup_after = number(figures[("eco", "SS")]["net"].get(name, {}).get("setup"))
        hold_before = number(figures[("base", "FF")]["net"].get(name, {}).get("hold"))
        hold_after = number(figures[("eco", "FF")]["net"].get(name, {}).get("hold"))
        for key, value, pick in (("setup_before", setup_before, min), ("setup_after", setup_after, min),
                                 ("hold_before", hold_before, min), ("hold_after", hold_after, min)):
            if value is not None:
                worst[key] = value if worst[key] is None else pick(worst[key], value)
        for key, before, after in (("setup", setup_before, setup_after), ("hold", hold_before, hold_after)):
            if before is not None and after is not None:
                loss = after - before
                if largest[key] is None or loss < largest[key][0]:
                    largest[key] = (loss, name)
        rows.append(f"  {name:44s} {length_before:7.2f} {length_after:7.2f} "
                    f"{text(setup_before):>7s} {text(setup_after):>7s} {change(setup_before, setup_after):>6s} "
                    f"{text(hold_before):>7s} {text(hold_after):>7s} {change(hold_before, hold_after):>6s}")
    lines.append(f"Touched nets: {len(rows)}; routed wire added {added:.2f} um")
    lines.append(f"  {'net':44s} {'um':>7s} {'um':>7s} {'setup':>7s} {'setup':>7s} {'':>6s} "
                 f"{'hold':>7s} {'hold':>7s}")
    lines.append(f"  {'':44s} {'before':>7s} {'after':>7s} {'SS ps':>7s} {'SS ps':>7s} {'':>6s} "
                 f"{'FF ps':>7s} {'FF ps':>7s}")
    lines.extend(rows)
    lines.append(f"Worst setup through them at SS: {text(worst['setup_before'])} ps before, "
                 f"{text(worst['setup_after'])} ps after")
    lines.append(f"Worst hold through them at FF: {text(worst['hold_before'])} ps before, "
                 f"{text(worst['hold_after'])} ps after")
    for key in ("setup", "hold"):
        if largest[key] is not None:
            lines.append(f"Largest {key} change on one net: {largest[key][0]:+.1f} ps ({largest[key][1]})")
    lines.append("")

    # Loads that the base nets had before: how much later (SS) or earlier (FF)
    # their signals arrive once the nets carry the spares and new wires
    later = []
    earlier = []
    for name, values in figures[("base", "SS")]["load"].items():
        after = figures[("eco", "SS")]["load"].get(name)
        if after is not None and number(values["late"]) is not None and number(after["late"]) is not None:
            later.append((number(after["late"]) - number(values["late"]), name))
    for name, values in figures[("base", "FF")]["load"].items():
        after = figures[("eco", "FF")]["load"].get(name)
        if after is not None and number(values["early"]) is not None and number(after["early"]) is not None:
            earlier.append((number(after["early"]) - number(values["early"]), name))
    later.sort(reverse=True)
    earlier.sort()
    lines.append(f"Loads of the touched nets that the base had: {len(later)}")
    if later:
        lines.append(f"  latest arrival at SS grew by at most {later[0][0]:+.1f} ps ({later[0][1]})")
        for change_value, name in later[1:6]:
            lines.append(f"    {change_value:+.1f} ps {name}")
    if earlier:
        lines.append(f"  earliest arrival at FF changed by at least {earlier[0][0]:+.1f} ps ({earlier[0][1]})")
    lines.append("")

    # Endpoints
    lines.append("Endpoints of the change (setup at SS, hold at FF, ps)")
    for name in sorted(set(figures[("eco", "SS")]["pin"]) | set(figures[("base", "SS")]["pin"])):
        setup_before = number(figures[("base", "SS")]["pin"].get(name, {}).get("setup"))
        setup_after = number(figures[("eco", "SS")]["pin"].get(name, {}).get("setup"))
        hold_before = number(figures[("base", "FF")]["pin"].get(name, {}).get("hold"))
        hold_after = number(figures[("eco", "FF")]["pin"].get(name, {}).get("hold"))
        lines.append(f"  {name:44s} setup {text(setup_before)} -> {text(setup_after)}, "
                     f"hold {text(hold_before)} -> {text(hold_after)}")
    lines.append("")

    # Clock nets loaded
    lines.append("Clock nets loaded: slew at the sinks and arrival spread, on the net and on its gate's tree (ps)")

    def describe(item):
        if item is None:
            return "-"
        spread = float(item["late"]) - float(item["early"])
        return f"{item['sinks']} sinks, slew {item['slew']}, arrival {item['early']}..{item['late']} ({spread:.1f})"

    for name in sorted(figures[("eco", "TT")]["clock"]):
        for corner in ("TT", "SS", "FF"):
            for kind in ("clock", "tree"):
                before = figures[("base", corner)][kind].get(name)
                after = figures[("eco", corner)][kind].get(name)
                label = "net " if kind == "clock" else "tree"
                lines.append(f"  {name} {corner} {label}: {describe(before)} -> {describe(after)}")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
