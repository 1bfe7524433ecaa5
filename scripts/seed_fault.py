#!/usr/bin/env python3
"""Seeds one fault into a copy of a flat netlist: seed_fault.py FAULT_FILE NETLIST OUT."""
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit(f"seed_fault: {message}")


def read_fault(path):
    commands = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "pin" and len(words) == 5:
            commands.append(words)
        elif words[0] == "cell" and len(words) == 4:
            commands.append(words)
        else:
            fail(f"{path}:{number}: expected 'pin INSTANCE PIN FROM_INSTANCE FROM_PIN' or 'cell INSTANCE OLD NEW'")
    if not commands:
        fail(f"{path}: no fault")
    return commands


def main():
    fault_file, netlist, out = sys.argv[1:4]
    commands = read_fault(fault_file)
    text = open(netlist).read()

    # INSTANCES BY NAME
    instances = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        instances[name] = match

    def find(name):
        if name not in instances:
            fail(f"no instance {name} in {netlist}")
        return instances[name]

    def pins(match):
        return {pin: (net.strip(), match.start(3) + offset.start(2), match.start(3) + offset.end(2))
                for offset in PIN.finditer(match.group(3))
                for pin, net in [offset.groups()]}

    # EDITS
    # Each edit is a span of the original text and its new content, applied from the end.
    edits = []
    for command in commands:
        if command[0] == "pin":
            _, name, pin, source_name, source_pin = command
            target = pins(find(name))
            source = pins(find(source_name))
            if pin not in target:
                fail(f"instance {name} has no pin {pin}")
            if source_pin not in source:
                fail(f"instance {source_name} has no pin {source_pin}")
            old_net, start, end = target[pin]
            new_net = source[source_pin][0]
            if new_net == old_net:
                fail(f"{name}.{pin} is already on {old_net}")
            edits.append((start, end, new_net))
            print(f"{name}.{pin}: {old_net} -> {new_net} (the net on {source_name}.{source_pin})")
        else:
            _, name, old_cell, new_cell = command
            match = find(name)
            if match.group(1) != old_cell:
                fail(f"instance {name} is a {match.group(1)}, not a {old_cell}")
            edits.append((match.start(1), match.end(1), new_cell))
            print(f"{name}: {old_cell} -> {new_cell}")

    for start, end, content in sorted(edits, reverse=True):
        text = text[:start] + content + text[end:]
    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
