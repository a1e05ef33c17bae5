"""Print a design description's top module, source files and include folders, one line each."""

import json
import sys

design = json.load(open(sys.argv[1]))
print(design["top"])
print(" ".join(design["files"]))
print(" ".join(design.get("inc", [])))
