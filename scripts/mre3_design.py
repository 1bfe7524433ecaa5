import json
import os
import re
import sys

# The sign-off command's description of the three-read derivative: design.json with the top mre3,
# the derivative's RTL and testbench copies in its build folder, and its own settings file.
source, settings, build, output = sys.argv[1:5]

with open(source) as file:
    design = json.load(file)
design["top"] = "mre3"

rtl_folder = os.path.join(build, "rtl")
rtl_files = sorted(name for name in os.listdir(rtl_folder) if name.endswith(".v"))
if "mre.v" not in rtl_files or "mre_erasure_count.v" not in rtl_files:
    sys.exit(f"{rtl_folder}: no mre.v or mre_erasure_count.v, so the patched copy is missing")
with open(os.path.join(rtl_folder, "mre.v")) as file:
    if not re.search(r"^module mre3\b", file.read(), re.MULTILINE):
        sys.exit(f"{rtl_folder}/mre.v: no module mre3, so the derivative's patch is missing")
design["files"] = [os.path.join(rtl_folder, name) for name in rtl_files]

testbench = os.path.join(build, "tb", "mre_tb.sv")
if not os.path.isfile(testbench):
    sys.exit(f"no patched testbench {testbench}")
bench_files = design["bench"]["files"]
if bench_files.count("tb/mre_tb.sv") != 1:
    sys.exit(f"{source}: expected tb/mre_tb.sv once among the bench files")
bench_files[bench_files.index("tb/mre_tb.sv")] = testbench
design["flow"]["config"] = settings

described = {"generated": f"by scripts/mre3_design.py from {source}, {settings} and the patched copy in {build}; do not edit"}
described.update(design)

with open(output, "w") as file:
    json.dump(described, file, indent=2)
    file.write("\n")
