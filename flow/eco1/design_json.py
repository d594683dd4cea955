#!/usr/bin/env python3
"""Design description of the patched copy"""

import json
import pathlib
import sys

# Point the sources, bench, cases and model at the patched copy
source, copy, out = sys.argv[1], sys.argv[2].rstrip("/"), pathlib.Path(sys.argv[3])
design = json.load(open(source))
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{copy}/{name}" for name in design["bench"]["data"]]
design["model"] = f"{copy}/{design['model']}"
for name in design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["model"]]:
    if not pathlib.Path(name).exists():
        sys.exit(f"design_json: {name} is missing")
out.write_text(json.dumps(design, indent=1) + "\n")
print(f"design_json: wrote {out}")
