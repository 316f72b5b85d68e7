import json
import sys

# The copy's design.json names its own sources, and its bench reads its own case data, both counted
# from the project's root as signoff runs them.
root = sys.argv[1].rstrip("/")
path = f"{root}/design.json"
design = json.load(open(path))
design["files"] = [f"{root}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{root}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{root}/{name}" for name in design["bench"]["data"]]
design["model"] = f"{root}/{design['model']}"
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

bench = f"{root}/tb/pia_tb.sv"
text = open(bench).read()
count = text.count('"tests/cases/')
if count == 0:
    sys.exit(f"relocate: {bench} names no case data")
with open(bench, "w") as handle:
    handle.write(text.replace('"tests/cases/', f'"{root}/tests/cases/'))
print(f"relocate: design.json and {count} case paths of the bench point into {root}")
