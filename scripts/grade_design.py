import json
import re
import sys

source, settings, output = sys.argv[1:4]

with open(settings) as file:
    match = re.search(r"^set core_period\s+([0-9.]+)", file.read(), re.MULTILINE)
if not match:
    sys.exit(f"{settings}: no core_period")
period_ns = round(float(match.group(1)) / 1000.0, 6)

with open(source) as file:
    design = json.load(file)
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(clocks) != 1:
    sys.exit(f"{source}: expected one clk_core entry, found {len(clocks)}")
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns
described = {"generated": f"by scripts/grade_design.py from {source} and {settings}; do not edit"}
described.update(design)

with open(output, "w") as file:
    json.dump(described, file, indent=2)
    file.write("\n")
