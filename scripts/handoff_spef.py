# Hand-off parasitics from the sign-off run

import hashlib
import json
import shutil
import sys
from pathlib import Path


def fail(text):
    print(f"handoff: FAIL {text}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


level, layout_def, signoff_dir, out_dir = sys.argv[1:5]
corners = dict(word.split("=", 1) for word in sys.argv[5:] if "=" in word)
also_read = [word for word in sys.argv[5:] if "=" not in word]
signoff = Path(signoff_dir)

# Check that the sign-off run read this layout
report_path = signoff / "report.json"
if not report_path.is_file():
    fail(f"{report_path} is missing: run sign-off on {level} first")
report = json.loads(report_path.read_text())
recorded = report.get("inputs", {}).get(layout_def)
if recorded is None:
    fail(f"{report_path} does not list {layout_def} among its inputs")
if recorded != digest(layout_def):
    fail(f"{layout_def} changed after the sign-off run that extracted its parasitics")
print(f"handoff: {level}: sign-off verdict {report.get('verdict')}, on this layout")

# Check the views that the run read, such as the slice's in the top
for path in also_read:
    if report.get("inputs", {}).get(path) != digest(path):
        fail(f"{path} is not the file that the sign-off run of {level} read")
    print(f"handoff: {path} is the file that sign-off read")

# Copy each corner's parasitics
Path(out_dir).mkdir(parents=True, exist_ok=True)
for corner, name in corners.items():
    source = signoff / "parasitics" / f"{name}.spef"
    if not source.is_file():
        fail(f"{source} is missing")
    with open(source) as stream:
        head = [next(stream, "") for _ in range(16)]
    design = [line.split()[1].strip('"') for line in head if line.startswith("*DESIGN ")]
    if design != [level]:
        fail(f"{source} is not a SPEF of {level}")
    target = Path(out_dir) / f"{level}_{corner}.spef"
    shutil.copyfile(source, target)
    units = " ".join(line.strip() for line in head if line.startswith(("*C_UNIT", "*R_UNIT")))
    print(f"handoff: {target} from {source} ({units})")
