# =============================================================================
# write_sdc.py
# Hand-off SDC of one mode, without the sign-off helper
# =============================================================================

# Usage: python3 write_sdc.py --mode func --source constraints/func.sdc
#            --corner slow RAW LATENCY --corner fast RAW LATENCY
#            --ports SLACKS --output chest_func.sdc [--liberty liberty_func.sdc]
# RAW is OpenSTA's write_sdc of the project's constraints at a corner, and
# LATENCY the arrival at each clock's reference pin there (sdc_timing.tcl).

import argparse
import re
import sys

DELAY_COMMANDS = ("set_input_delay", "set_output_delay")
PORT_COMMANDS = DELAY_COMMANDS + ("set_load", "set_driving_cell")
PORT_LIST = re.compile(r"^(.*) \[get_ports \{([^{}]+)\}\]$")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^{}]+\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^{}]+)\}\]")
MODE_NAMES = {"func": "Functional", "shift": "Scan shift"}
CLOCK_PORT = re.compile(r"^create_clock .* \[get_ports \{([^{}]+)\}\]$")
BIT = re.compile(r"^(.+)\[(\d+)\]$")


def fail(message):
    print(f"write_sdc: {message}")
    sys.exit(1)


def read_statements(path):
    """Commands of a write_sdc file, continuation lines joined, with the
    ruled section titles kept as ('#', title)."""
    statements = []
    pending = ""
    with open(path) as stream:
        lines = stream.read().splitlines()
    for line in lines:
        if line.startswith("#"):
            title = line.strip("# ").strip()
            if title and not line.startswith("####") and title != "Created by write_sdc":
                statements.append(("#", title))
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = " ".join((pending + line).split())
        pending = ""
        if text:
            statements.append(("cmd", text))
    if pending:
        fail(f"{path} ends inside a continued line")
    return statements


def resolve_reference(text):
    """A port delay against a reference pin becomes a delay against the
    clock plus that pin's latency."""
    if not REFERENCE.search(text):
        return text
    words = text.split()
    command = words[0]
    if command not in DELAY_COMMANDS:
        fail(f"a reference pin outside a port delay: {text}")
    clock = CLOCK.search(text)
    limits = [word for word in ("-max", "-min") if word in words]
    if clock is None or len(limits) != 1:
        fail(f"no single clock and limit in: {text}")
    arrival = "late" if limits[0] == "-max" else "early"
    sign = "+" if command == "set_input_delay" else "-"
    delay = f"[expr {{{words[1]} {sign} $latency_{arrival}({clock.group(1)})}}]"
    text = REFERENCE.sub("", text)
    return " ".join([command, delay] + text.split()[2:])


def bus_text(ports, design_ports):
    """Port names with every complete bus written as name[*]."""
    bits = {}
    scalars = []
    for port in ports:
        match = BIT.match(port)
        if match:
            bits.setdefault(match.group(1), set()).add(int(match.group(2)))
        else:
            scalars.append(port)
    names = sorted(scalars)
    for base in sorted(bits):
        if bits[base] == design_ports.get(base):
            names.append(f"{base}[*]")
        else:
            names.extend(f"{base}[{index}]" for index in sorted(bits[base]))
    return " ".join(names)


def group_ports(statements, design_ports):
    """Statements that differ only in their one port become one statement.
    Only neighbouring port commands are merged, so sections keep their
    order."""
    grouped = []
    run = {}

    def flush():
        for head, ports in run.items():
            grouped.append(("cmd", f"{head} [get_ports {{{bus_text(ports, design_ports)}}}]"))
        run.clear()

    for kind, text in statements:
        match = PORT_LIST.match(text) if kind == "cmd" else None
        if match and text.split()[0] in PORT_COMMANDS and " " not in match.group(2):
            run.setdefault(match.group(1), []).append(match.group(2))
            continue
        flush()
        grouped.append((kind, text))
    flush()
    return grouped


def latency_table(corners):
    lines = [
        "if {![info exists corner]} {",
        "    set corner slow",
        "}",
        "switch -- $corner {",
    ]
    for corner, latencies in corners.items():
        lines.append(f"    {corner} {{")
        for clock, (_, late, early) in sorted(latencies.items()):
            lines.append(f"        set latency_late({clock}){' ' * (12 - len(clock))}{late}")
            lines.append(f"        set latency_early({clock}){' ' * (11 - len(clock))}{early}")
        lines.append("    }")
    lines += [
        "    default {",
        '        error "corner $corner is neither slow nor fast"',
        "    }",
        "}",
    ]
    return lines


def rule(title):
    return ["", "# " + "-" * 77, f"# {title}", "# " + "-" * 77, ""]


def write(path, mode, source, period, corners, body, liberty):
    name = path.rsplit("/", 1)[-1]
    mode_name = MODE_NAMES.get(mode, mode)
    if liberty:
        description = f"{mode_name} mode constraints for the timing models"
    else:
        description = f"{mode_name} mode hand-off constraints for chest"
    lines = [
        "# " + "=" * 77,
        f"# {name}",
        f"# {description}",
        "# " + "=" * 77,
        "",
        f"# Generated by scripts/handoff/write_sdc.py from {source} with dsp_clk at",
        f"# {period} ps, as OpenSTA reads it on the final database with its extracted",
        "# parasitics. Times are in ps and loads in fF.",
    ]
    if liberty:
        lines += [
            "",
            "# The clock ports have no driving cell, because write_timing_model would",
            "# count its delay into every arc of the model.",
        ]

    lines += rule("Clock latency")
    lines += [
        "# Port delays count from a clock's arrival at one of its registers near",
        "# the mean of them all, late for -max and early for -min. The arrival",
        "# depends on the corner, so set corner to fast before reading this file",
        "# at the FF corner. Reference registers:",
    ]
    for corner, latencies in corners.items():
        for clock, (pin, _, _) in sorted(latencies.items()):
            lines.append(f"#   {corner:<5} {clock:<8} {pin}")
    lines.append("")
    lines += latency_table(corners)

    # Sections that hold no command are left out
    for index, (kind, text) in enumerate(body):
        if kind == "cmd":
            lines.append(text)
        elif index + 1 < len(body) and body[index + 1][0] == "cmd":
            lines += rule(text.capitalize())
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--period", required=True, help="dsp_clk period of the speed grade, in ps")
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "RAW", "LATENCY"))
    parser.add_argument("--ports", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--liberty")
    arguments = parser.parse_args()

    # Ports of the design, from the slack list of a run
    design_ports = {}
    with open(arguments.ports) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "port":
                match = BIT.match(words[1])
                if match:
                    design_ports.setdefault(match.group(1), set()).add(int(match.group(2)))

    # One body for every corner, whose statements OpenSTA may write in any
    # order within a kind
    corners = {}
    body = None
    for corner, raw, latency_file in arguments.corner:
        latencies = {}
        with open(latency_file) as stream:
            for line in stream:
                clock, pin, late, early = line.split()
                latencies[clock] = (pin, late, early)
        if not latencies:
            fail(f"no reference pin in {raw}")
        corners[corner] = latencies
        statements = [(kind, resolve_reference(text) if kind == "cmd" else text)
                      for kind, text in read_statements(raw)]
        if body is None:
            body = statements
        elif sorted(statements) != sorted(body):
            fail(f"the constraints at {corner} differ from those at {arguments.corner[0][0]} "
                 "beyond the latencies")
    if len({tuple(sorted(latency)) for latency in corners.values()}) != 1:
        fail("the corners have different clocks")

    for kind, text in body:
        if kind == "cmd" and ("-reference_pin" in text or "at_mean_arrival" in text):
            fail(f"unresolved: {text}")

    body = group_ports(body, design_ports)
    write(arguments.output, arguments.mode, arguments.source, arguments.period, corners, body, liberty=False)

    if arguments.liberty:
        clock_ports = set()
        for kind, text in body:
            match = CLOCK_PORT.match(text) if kind == "cmd" else None
            if match:
                clock_ports.update(match.group(1).split())
        if not clock_ports:
            fail("no clock port")
        liberty_body = []
        removed = set()
        for kind, text in body:
            match = PORT_LIST.match(text) if kind == "cmd" else None
            if match and text.startswith("set_driving_cell "):
                ports = match.group(2).split()
                kept = [port for port in ports if port not in clock_ports]
                removed.update(set(ports) - set(kept))
                if kept:
                    liberty_body.append(("cmd", f"{match.group(1)} [get_ports {{{' '.join(kept)}}}]"))
                continue
            liberty_body.append((kind, text))
        if removed != clock_ports:
            fail(f"clock ports without a driving cell to remove: {sorted(clock_ports - removed)}")
        write(arguments.liberty, arguments.mode, arguments.source, arguments.period, corners, liberty_body,
              liberty=True)


if __name__ == "__main__":
    main()
