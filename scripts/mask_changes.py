#!/usr/bin/env python3
import re
import sys
from collections import Counter


def fail(message):
    print(f"FAIL  {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


results = Counter()


def check(passed, message):
    results["passed" if passed else "failed"] += 1
    print(f"{'PASS' if passed else 'FAIL'}  {message}")


def tech_vias(path):
    layers = {}
    name = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = []
            elif name and len(words) >= 2 and words[0] == "LAYER":
                layers[name].append(words[1])
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return layers


def sections(path):
    found = {}
    current = None
    with open(path) as source:
        for line in source:
            head = line.split(None, 1)[0] if line.strip() else ""
            if current is None and head in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                current = head
                found[current] = []
            elif current and line.startswith(f"END {current}"):
                current = None
            elif current:
                found[current].append(line)
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
        if name not in found:
            fail(f"{path}: no {name} section")
    return found


def def_vias(lines):
    layers = {}
    for statement in " ".join(lines).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement)
        if not match:
            continue
        name, body = match.groups()
        named = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        layers[name] = list(named.groups()) if named else sorted(set(re.findall(r"\+ RECT (\S+)", body)))
    return layers


# Each routing element becomes (layer, kind, coordinates), with '*' resolved to the point before.
def net_shapes(lines, vias):
    shapes = Counter()
    for statement in " ".join(line.strip() for line in lines).split(" ;"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or "+ ROUTED" not in statement:
            continue
        routing = statement.split("+ ROUTED", 1)[1]
        routing = re.split(r"\+ (?!ROUTED)(?!RECT)[A-Z]+", routing)[0]
        for element in routing.split(" NEW "):
            tokens = element.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            rect = None
            via = None
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if rect is not None:
                        rect.append(tuple(values))
                    else:
                        previous = points[-1] if points else (None, None)
                        x = previous[0] if values[0] == "*" else values[0]
                        y = previous[1] if values[1] == "*" else values[1]
                        points.append((x, y))
                    index = close + 1
                elif token == "RECT":
                    rect = []
                    index += 1
                elif token == "TAPER":
                    index += 1
                elif token in ("MASK", "TAPERRULE", "STYLE"):
                    index += 2
                elif token in vias:
                    via = token
                    index += 1
                else:
                    fail(f"net {match.group(1)}: routing element not read: {element.strip()[:120]}")
            if via:
                for via_layer in vias[via]:
                    shapes[(via_layer, "via", via, points[-1])] += 1
            if rect:
                shapes[(layer, "patch", points[0], tuple(rect))] += 1
            if len(points) >= 2:
                for start, end in zip(points, points[1:]):
                    shapes[(layer, "wire", start, end)] += 1
    return shapes


def main():
    if len(sys.argv) < 5:
        fail("usage: mask_changes.py BASE.def CHANGED.def TECH.lef LAYER...")
    base_path, changed_path, lef_path = sys.argv[1:4]
    allowed = set(sys.argv[4:])
    base = sections(base_path)
    changed = sections(changed_path)
    for name in ("COMPONENTS", "SPECIALNETS"):
        check(base[name] == changed[name], f"{name.lower()} of the two layouts are the same ({len(base[name])} lines)")

    vias = tech_vias(lef_path)
    vias.update(def_vias(base["VIAS"]))
    vias.update(def_vias(changed["VIAS"]))
    before = net_shapes(base["NETS"], vias)
    after = net_shapes(changed["NETS"], vias)
    added = after - before
    removed = before - after

    print(f"\nsignal net shapes by layer, {len(before)} in the base and {len(after)} in the changed layout")
    print(f"{'layer':6} {'kind':6} {'added':>7} {'removed':>8}")
    counts = Counter()
    for shape, number in added.items():
        counts[(shape[0], shape[1], "added")] += number
    for shape, number in removed.items():
        counts[(shape[0], shape[1], "removed")] += number
    layers = sorted({key[0] for key in counts}, key=lambda name: (int(re.sub(r"\D", "", name) or 0), name[0] != "M"))
    for layer in layers:
        for kind in ("wire", "patch", "via"):
            if counts[(layer, kind, "added")] or counts[(layer, kind, "removed")]:
                print(f"{layer:6} {kind:6} {counts[(layer, kind, 'added')]:7d} {counts[(layer, kind, 'removed')]:8d}")

    outside = [layer for layer in layers if layer not in allowed]
    print(f"\nlayers changed: {' '.join(layers) if layers else 'none'}")
    check(not outside, f"every changed layer is one of {' '.join(sorted(allowed))}"
          f"{' (outside: ' + ' '.join(outside) + ')' if outside else ''}")
    print(f"{results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] else 0)


if __name__ == "__main__":
    main()
