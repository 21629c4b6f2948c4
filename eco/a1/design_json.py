"""Writes A1's design.json: A0's, with every source path moved into the patched copy."""
import json
import sys

source_path, copy = sys.argv[1], sys.argv[2].rstrip("/")
keep_rtl = "--a0-rtl" in sys.argv[3:]
design = json.load(open(source_path))


def moved(path):
    return f"{copy}/{path}"


# With --a0-rtl the patched bench and cases run on A0's RTL, where they must fail.
if not keep_rtl:
    design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{arguments} +cases={copy}/tests/cases" for arguments in bench["plusargs"]]
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
