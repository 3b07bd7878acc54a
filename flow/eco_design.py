#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py
# Design description of the patched source copy
# ----------------------------------------------------------------------------

import json
import pathlib
import sys


def moved(path, prefix):
    return str(pathlib.PurePosixPath(prefix) / path)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_design.py SOURCE_FOLDER DESIGN_JSON OUTPUT_JSON")
    prefix, source, output = sys.argv[1:]
    design = json.loads(pathlib.Path(source).read_text())

    # Every source, bench file and document now lies in the copy
    design["files"] = [moved(name, prefix) for name in design["files"]]
    design["inc"] = [moved(name, prefix) for name in design.get("inc", [])]
    bench = design["bench"]
    if "tests/cases" not in bench.get("data", []):
        sys.exit("eco_design: the bench reads no tests/cases folder")
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name, prefix) for name in bench.get(key, [])]

    # The bench runs from the project's root and reads the copy's expected
    # results through a plusarg.
    cases = moved("tests/cases", prefix)
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    for key in ("spec", "model"):
        design[key] = moved(design[key], prefix)

    missing = [name for name in design["files"] + bench["files"] if not pathlib.Path(name).is_file()]
    if missing:
        sys.exit("eco_design: missing in the copy: " + " ".join(missing))
    pathlib.Path(output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
