import re
import sys

# The edited layout with the changed nets' wiring taken from the routing session, where every
# other net was held as fixed shapes. Nets, vias and everything else stay as in the edited layout.
edited_file, routed_file, nets_file, output_file = sys.argv[1:5]


def sections(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"eco splice: no {name} section")
    return match


def entries(body):
    found = {}
    for entry in re.split(r"(?m)^(?=\s*- )", body):
        if not entry.strip():
            continue
        name = entry.split()[1]
        if name in found:
            sys.exit(f"eco splice: net {name} twice")
        found[name] = entry
    return found


with open(edited_file) as file:
    edited = file.read()
with open(routed_file) as file:
    routed = file.read()
with open(nets_file) as file:
    changed = [line.strip() for line in file if line.strip()]

edited_nets = sections(edited, "NETS")
routed_nets = entries(sections(routed, "NETS").group(2))
if sections(edited, "VIAS").group(0) != sections(routed, "VIAS").group(0):
    sys.exit("eco splice: the routing session wrote vias of its own")

kept = entries(edited_nets.group(2))
replaced = 0
for name in changed:
    def_name = re.sub(r"([\[\]])", r"\\\1", name)
    key = def_name if def_name in kept else name
    if key not in kept or key not in routed_nets:
        sys.exit(f"eco splice: changed net {name} missing from a layout")
    before = kept[key].split("+ ROUTED")[0].split("+ USE")[0].split()
    after = routed_nets[key].split("+ ROUTED")[0].split("+ USE")[0].split()
    if before != after:
        sys.exit(f"eco splice: net {name} has other pins in the routing session")
    kept[key] = routed_nets[key]
    replaced += 1

body = "".join(kept.values())
result = edited[:edited_nets.start(2)] + body + edited[edited_nets.end(2):]
with open(output_file, "w") as file:
    file.write(result)
print(f"eco splice: wiring of {replaced} changed nets taken into {output_file}")
