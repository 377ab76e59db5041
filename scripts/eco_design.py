#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design file of the patched copy, paths from the root
# ============================================================================

import json
import os
import sys


def moved(path, copy):
    """A path of the design file, inside the copy where the copy holds it."""
    inside = os.path.join(copy, path)
    return inside if os.path.exists(inside) else path


def main():
    source, copy, target = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, copy) for path in design["files"]]
    design["inc"] = [moved(path, copy) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, copy) for path in bench.get(key, [])]
    design["model"] = moved(design["model"], copy)

    # The bench runs from the project's root and reads the copy's vectors
    # from the folder that +cases names.
    cases = os.path.join(copy, "tests", "cases") + "/"
    if not os.path.isdir(cases):
        sys.exit(f"eco_design: no vectors in {cases}")
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]

    missing = [path for path in design["files"] + bench["files"] if not os.path.exists(path)]
    if missing:
        sys.exit(f"eco_design: files missing: {missing}")
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {target} names {len(design['files'])} RTL files of {copy}")


if __name__ == "__main__":
    main()
