"""Writes the design description of the ECO's patched copy: sources and bench under the copy."""
import json
import sys

design = json.load(open(sys.argv[1]))
copy = sys.argv[2].rstrip("/")
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
