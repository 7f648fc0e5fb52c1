#!/usr/bin/env python3
# ------------------------------------------------------------------
# copy_design.py
# Design description of the patched copy
# ------------------------------------------------------------------

import argparse
import json
import os

DIRECTED = "+test=directed"
COMBINED_CASE = "directed_tof_absent"


def main():
    parser = argparse.ArgumentParser(description="Write design.json for the patched copy.")
    parser.add_argument("design", help="the frozen design.json")
    parser.add_argument("copy", help="the copy's folder, relative to the project root")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    copy = arguments.copy.rstrip("/")

    def moved(path):
        return copy + "/" + path

    # Sources of the copy
    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # The directed run reads the copy's cases, since the bench defaults to
    # the frozen ones: the directed case followed by the unmeasured TOF case
    cases = bench["data"][0]
    runs = ["%s +cases=%s/%s" % (DIRECTED, cases, COMBINED_CASE) if run == DIRECTED else run
            for run in bench["plusargs"]]
    if DIRECTED not in bench["plusargs"]:
        raise SystemExit("copy_design.py: the frozen runs hold no directed run")
    bench["plusargs"] = runs

    for path in design["files"] + [design["model"]] + bench["files"] + bench["data"]:
        if not os.path.exists(path):
            raise SystemExit("copy_design.py: %s is missing from the copy" % path)
    with open(os.path.join(copy, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
