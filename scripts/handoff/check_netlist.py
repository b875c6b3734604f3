# =============================================================================
# check_netlist.py
# Hand-off netlist against the one gate simulation ran
# =============================================================================

# Usage: python3 check_netlist.py --netlist chest.v --database 6_final.odb
#            --signoff build/signoff/chest --report netlist_check.rpt
# The sign-off command writes its own netlist from the final database
# (layout/final.v, the netlist its gatesim check simulates) and keeps the
# script that wrote it (layout/export.tcl). The hand-off netlist passes when
# that script read the same database, the database has not changed since,
# and the hand-off netlist, less its two header lines, equals that netlist
# byte for byte.

import argparse
import hashlib
import os
import re
import sys

HEADER_LINES = 2


def digest(data):
    return hashlib.sha1(data).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    problems = []
    lines = []
    simulated = os.path.join(arguments.signoff, "layout", "final.v")
    export = os.path.join(arguments.signoff, "layout", "export.tcl")

    # Sign-off's database
    for path in (arguments.netlist, arguments.database, simulated, export):
        if not os.path.isfile(path):
            problems.append(f"missing {path}")
    if not problems:
        with open(export) as script:
            match = re.search(r'^set ::so::odb "([^"]*)"', script.read(), re.MULTILINE)
        if match is None:
            problems.append(f"{export} names no database")
        elif os.path.realpath(match.group(1)) != os.path.realpath(arguments.database):
            problems.append(f"sign-off read {match.group(1)}, not {arguments.database}")
        elif os.path.getmtime(arguments.database) > os.path.getmtime(simulated):
            problems.append(f"{arguments.database} is newer than {simulated}")
        else:
            lines.append(f"database      {arguments.database}")

    # Netlist bodies
    if not problems:
        with open(arguments.netlist, "rb") as handoff:
            header = [handoff.readline() for _ in range(HEADER_LINES)]
            body = handoff.read()
        with open(simulated, "rb") as netlist:
            reference = netlist.read()
        if not all(line.startswith(b"//") for line in header):
            problems.append(f"{arguments.netlist} lacks its {HEADER_LINES} header lines")
        elif body != reference:
            problems.append(f"{arguments.netlist} differs from {simulated}")
        lines.append(f"hand-off      {arguments.netlist} sha1 {digest(body)} ({len(body)} bytes after the header)")
        lines.append(f"gate netlist  {simulated} sha1 {digest(reference)} ({len(reference)} bytes)")

    lines.extend(f"problem       {problem}" for problem in problems)
    lines.append("NETLIST FAIL" if problems else "NETLIST PASS")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
