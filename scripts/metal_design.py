"""Write the design description of a metal spin: design.json after the patches,
with every source, bench and case path moved into the patched copy."""

import json
import sys

source, output, folder = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{folder}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{run} +cases={folder}/tests/cases/" for run in bench["plusargs"]]
design["model"] = moved(design["model"])
with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
