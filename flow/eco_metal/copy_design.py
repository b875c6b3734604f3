# =============================================================================
# copy_design.py
# Design file of a patched copy, for its own sign-off
# =============================================================================

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the base's design.json")
    parser.add_argument("--copy", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("--cases", nargs="+", required=True, help="cases the copy regenerates")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    copy = arguments.copy.rstrip("/")

    # RTL and model of the copy; the testbench and constraints stay the base's
    design["files"] = [os.path.join(copy, path) if path.startswith("rtl/") else path
                       for path in design["files"]]
    design["model"] = os.path.join(copy, design["model"])

    # The bench reads tests/cases/NAME from the project's root, so a case of
    # the copy is named by a path that climbs out of that folder.
    plusargs = []
    for entry in design["bench"]["plusargs"]:
        for case in arguments.cases:
            if entry == f"+test={case}":
                entry = f"+test=../../{copy}/tests/cases/{case}"
        plusargs.append(entry)
    missing = [case for case in arguments.cases
               if not any(entry.endswith(f"/tests/cases/{case}") for entry in plusargs)]
    if missing:
        raise SystemExit(f"copy_design: no bench run reads {missing}")
    design["bench"]["plusargs"] = plusargs
    design["bench"]["data"] = design["bench"]["data"] + [os.path.join(copy, "tests/cases")]

    with open(os.path.join(copy, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"copy_design: {os.path.join(copy, 'design.json')} with the RTL, model and "
          f"{', '.join(arguments.cases)} of the copy")


if __name__ == "__main__":
    main()
