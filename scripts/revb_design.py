import json
import os
import re
import sys

source, settings, revision_build, output = sys.argv[1:5]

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

# PATCHED SOURCES
# Every Verilog file of the patched copy, in the order that make sorts rtl/*.v, so that files
# which the patch adds are listed too.
rtl_folder = os.path.join(revision_build, "rtl")
rtl_files = sorted(name for name in os.listdir(rtl_folder) if name.endswith(".v"))
if "mre.v" not in rtl_files:
    sys.exit(f"{rtl_folder}: no mre.v, so the patched copy is missing")
design["files"] = [os.path.join(rtl_folder, name) for name in rtl_files]

testbench = os.path.join(revision_build, "tb", "mre_tb.sv")
if not os.path.isfile(testbench):
    sys.exit(f"no patched testbench {testbench}")
bench_files = design["bench"]["files"]
if bench_files.count("tb/mre_tb.sv") != 1:
    sys.exit(f"{source}: expected tb/mre_tb.sv once among the bench files")
bench_files[bench_files.index("tb/mre_tb.sv")] = testbench

described = {"generated": f"by scripts/revb_design.py from {source}, {settings} and the patched copy in {revision_build}; do not edit"}
described.update(design)

with open(output, "w") as file:
    json.dump(described, file, indent=2)
    file.write("\n")
