# =============================================================================
# activity.py
# Net activity from the simulation's toggle counts
# =============================================================================

import argparse
import sys


def read_counts(path):
    counts = {"symbols": [], "srams": [], "nets": {}}
    for line in open(path):
        words = line.split()
        kind = words[0]
        if kind == "window":
            counts["window"] = (float(words[1]), float(words[2]), int(words[3]))
        elif kind == "period":
            counts["period"] = float(words[1])
        elif kind == "origin":
            counts["origin"] = (words[1], float(words[2]))
        elif kind == "stream":
            counts["stream"] = [int(words[1]), int(words[2])] + [float(word) for word in words[3:]]
        elif kind == "run":
            counts["run"] = [float(word) for word in words[1:]]
        elif kind == "symbol":
            counts["symbols"].append((int(words[1]), int(words[2]), float(words[3]), int(words[4])))
        elif kind == "sram":
            counts["srams"].append((words[1], int(words[2])) + tuple(int(word) for word in words[3:]))
        elif kind == "net":
            counts["nets"][int(words[1])] = (int(words[2]), int(words[3]), float(words[4]))
        else:
            sys.exit(f"activity: unparsed line in {path}: {line.strip()}")
    for section in ("window", "period", "origin", "stream", "run"):
        if section not in counts:
            sys.exit(f"activity: {path} has no {section} line")
    return counts


def register_access(table, counts):
    """Toggles of the APB select port in the window."""
    with open(table) as handle:
        next(handle)
        for line in handle:
            index, net = line.split("\t")[:2]
            if net == "apb_psel":
                if int(index) not in counts["nets"]:
                    sys.exit(f"activity: no count for net {index} apb_psel")
                return counts["nets"][int(index)][0]
    sys.exit(f"activity: the net table {table} has no apb_psel")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--between-slots", action="store_true",
                        help="the window must hold no RE beat, no estimate and no register access, "
                             "after the last estimate")
    parser.add_argument("--minimum-cycles", type=int, default=1000)
    options = parser.parse_args()

    counts = read_counts(options.counts)
    start, end, cycles = counts["window"]
    re_beats, est_beats, first_re, last_re, last_est = counts["stream"]
    run_end, run_last_re, run_last_est = counts["run"]
    period = counts["period"]
    origin, set_at = counts["origin"]
    duration = end - start
    print(f"activity: window {start:.3f} to {end:.3f} ns, {cycles} dsp_clk cycles of {period * 1e3:.0f} ps, "
          f"{re_beats} RE beats, {est_beats} estimates")

    # Window checks
    failures = []
    if duration <= 0 or cycles == 0:
        failures.append("the window is empty")
    if end > run_end + 1e-6:
        failures.append(f"the window ends at {end:.3f} ns, after the run ({run_end:.3f} ns)")
    if origin == "bench" and start < set_at - 1e-6:
        failures.append(f"the window starts at {start:.3f} ns, before the bench set it at {set_at:.3f} ns")
    if period <= 0:
        failures.append(f"the dsp_clk period {period} ns is not usable")
    elif duration > 0 and abs(duration / period - cycles) > 2:
        failures.append(f"the window of {duration:.3f} ns holds {cycles} dsp_clk cycles, "
                        f"not {duration / period:.1f} at the run's period of {period * 1e3:.0f} ps")
    if options.between_slots:
        if re_beats:
            failures.append(f"the window holds {re_beats} RE beats")
        if est_beats:
            failures.append(f"the window holds {est_beats} estimate beats")
        if run_last_est < 0:
            failures.append("the run produced no estimate")
        elif run_last_est > start:
            failures.append(f"the last estimate leaves at {run_last_est:.3f} ns, inside or after the window")
        if run_last_re > start:
            failures.append(f"the last RE beat arrives at {run_last_re:.3f} ns, inside or after the window")
        if cycles < options.minimum_cycles:
            failures.append(f"the window has {cycles} cycles, fewer than {options.minimum_cycles}")
        psel = register_access(options.nets, counts)
        if psel:
            failures.append(f"the window holds register accesses: apb_psel toggles {psel} "
                            f"time{'s' if psel > 1 else ''}")
    for failure in failures:
        print("activity: FAIL, " + failure)
    if failures:
        sys.exit(1)

    # Nets in table order
    written = 0
    with open(options.nets) as table, open(options.output, "w") as handle:
        handle.write("net\tduty\tdensity_all_per_ns\tdensity_idle_per_ns\n")
        next(table)
        for line in table:
            index, net = line.split("\t")[:2]
            if int(index) not in counts["nets"]:
                sys.exit(f"activity: no count for net {index} {net}")
            toggles, idle_toggles, high = counts["nets"][int(index)]
            handle.write(f"{net}\t{high / duration:.6f}\t{toggles / duration:.6e}\t{idle_toggles / duration:.6e}\n")
            written += 1
    if written != len(counts["nets"]):
        sys.exit(f"activity: {len(counts['nets'])} counted nets against {written} in the table")
    print(f"activity: {written} nets written to {options.output}")


if __name__ == "__main__":
    main()
