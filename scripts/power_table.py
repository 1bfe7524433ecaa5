#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
import tomllib

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "L", "H", "CON", "SN", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}
CLOCK_PORTS = ["clk_core", "clk_cfg", "clk_scan0", "clk_scan1", "clk_scan2", "clk_scan3"]
TOLERANCE_MW = 0.1
TOGGLE_TOLERANCE = 0.002                # per bit and cycle, between the simulation and sign-off's activity

# A bank is chosen for a gate when it loads in few of the cycles it is clocked, serves enough flops
# and has a load condition in the RTL (synthesis maps it to enable flops), since that condition and
# nothing more becomes the gate's enable.
GATE_MIN_FLOPS = 8
GATE_MAX_LOAD_SHARE = 0.25
GATE_MIN_IDLE_MW = 0.01

UNIT_RULES = [
    (r"g_read\[\d+\]\.u_slice\.u_estimator\.", "estimator"),
    (r"g_read\[\d+\]\.u_slice\.u_correct\.", "correction"),
    (r"g_read\[\d+\]\.", "read slices"),
    (r"g_lane\[\d+\]\.", "merge lanes"),
    (r"(u_fifo\.|reset_fifo$)", "output FIFO"),
    (r"(u_sequencer\.|reset_sequencer$)", "sequencer"),
    (r"(u_median\.|u_median_gate\.|reset_median$)", "median"),
    (r"u_erasure_count\.", "erasure count"),
    (r"(u_capture\.|u_capture_gate\.|reset_capture$)", "capture"),
    (r"(u_bist\.|u_bist_gate\.|reset_bist$)", "BIST"),
    (r"(u_regs\.|u_cfg_reset\.|reset_regs$)", "registers"),
    (r"(u_clocks\.|u_core_reset\.|scan_lockup_)", "clocks, resets and scan"),
]
UNITS = [unit for _, unit in UNIT_RULES]
PORT_UNITS = [(r"mrg_", "output FIFO"), (r"smp_", "capture"), (r"cfg_", "registers"), (r"scan_", "clocks, resets and scan")]
TRUNK = "clock tree trunk"
CLASSES = ["flops", "clock buffers", "clock gates", "clock muxes", "hold buffers", "other logic"]


class InputError(Exception):
    pass


def unit_of(name):
    for pattern, unit in UNIT_RULES:
        if re.match(pattern, register_of(name)):
            return unit
    raise InputError(f"no unit for {name}")


def register_of(name):
    return re.sub(r"\$_\w+$", "", name)


def bank_of(name):
    parts = register_of(name).split(".")
    return ".".join(parts[:-1] + [re.sub(r"\[\d+\]$", "", parts[-1])])


def opened(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# INPUT FILES
def read_report(run):
    try:
        with opened(f"{run}/report.json") as file:
            report = json.load(file)
        power = report["checks"]["power"]
        figures = report["figures"]
    except (KeyError, json.JSONDecodeError) as error:
        raise InputError(f"{run}/report.json: no power check ({error})")
    window = None
    for note in power.get("notes", []):
        found = re.match(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note)
        if found:
            window = (float(found.group(1)), float(found.group(2)))
    workload = None
    for item in power.get("items", []):
        found = re.match(r"the workload test=(\S+) runs clk_core at ([\d.]+) ns", item.get("text", ""))
        if found:
            workload = (found.group(1), float(found.group(2)))
    if window is None or workload is None:
        raise InputError(f"{run}/report.json: no activity window or workload period in the power check")
    return figures, window, workload


def read_instances(path):
    instances = {}
    with opened(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            try:
                power = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: power is not a number")
            instances[fields[0]] = (fields[1], power)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_LOOP = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "",
}


def read_activity(path):
    activity = {}
    with opened(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            found = ACTIVITY_LINE.match(line)
            if found:
                try:
                    values = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    raise InputError(f"{path}:{number}: activity is not a number: {line[:100]}")
                activity[re.sub(r"\\(.)", r"\1", found.group(1))] = values
            elif line.strip() not in ACTIVITY_LOOP:
                raise InputError(f"{path}:{number}: unparsed activity line: {line[:100]}")
    if activity.get("clk_core", (0, 0))[0] <= 0:
        raise InputError(f"{path}: clk_core does not toggle")
    return activity


def read_groups(path):
    groups = {}
    with opened(path) as file:
        for line in file:
            if line.startswith("GROUP "):
                _, group, name = line.split(None, 2)
                groups.setdefault(name.strip(), group)
    if not groups:
        raise InputError(f"{path}: no GROUP lines")
    return groups


def read_netlist(path):
    with opened(path) as file:
        text = file.read()
    if "module " not in text or ");" not in text:
        raise InputError(f"{path}: no module")
    instance_pins = {}
    statement = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for text_statement in text[text.index(");") + 2:].split(";"):
        stripped = text_statement.strip()
        keyword = stripped.split()[0] if stripped else ""
        if keyword == "assign":
            raise InputError(f"{path}: assign statements are not read: {stripped[:80]}")
        if keyword in ("", "wire", "input", "output", "endmodule"):
            continue
        found = statement.match(text_statement)
        if not found:
            raise InputError(f"{path}: unparsed statement: {stripped[:80]}")
        cell, name, connections = found.groups()
        pins = {}
        for pin_name, net in pin.findall(connections):
            nets = net.strip("{}").split(",") if net.startswith("{") else [net]
            pins[pin_name] = [one.strip() for one in nets if one.strip()]
        instance_pins[name.lstrip("\\")] = (cell, pins)
    return instance_pins


def read_loads(path):
    loads = {}
    with opened(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 5:
                raise InputError(f"{path}:{number}: expected bank, cycles loaded, cycles, bit toggles and bits")
            try:
                loaded, cycles, toggles, bits = (int(value) for value in fields[1:])
            except ValueError:
                raise InputError(f"{path}:{number}: counts are not integers")
            if cycles <= 0:
                raise InputError(f"{path}:{number}: no cycles in the window")
            loads[fields[0]] = (loaded / cycles, toggles / cycles / bits)
    if not loads:
        raise InputError(f"{path}: no banks")
    return loads


# CONNECTIVITY
class Design:
    def __init__(self, instance_pins):
        self.cells = {name: cell for name, (cell, _) in instance_pins.items()}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for name, (cell, pins) in instance_pins.items():
            for pin, nets in pins.items():
                for net in nets:
                    if re.fullmatch(r"\d+'[bh]\w+", net):
                        continue
                    if pin in OUTPUT_PINS:
                        self.driver[net] = name
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append(net)

    def is_flop(self, name):
        return re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", self.cells[name]) is not None

    def is_macro(self, name):
        return self.cells[name].startswith("fakeram")

    def banks(self):
        banks = collections.defaultdict(list)
        for name in self.cells:
            if self.is_flop(name):
                banks[bank_of(name)].append(name)
        return banks

    def trace_clocks(self):
        # Forward from each clock port through buffers, inverters, gates and muxes to the clock pins
        clock_nets = {}
        sinks = {}
        for root in CLOCK_PORTS:
            stack = [(root, root)]
            while stack:
                net, group = stack.pop()
                if net in clock_nets:
                    continue
                clock_nets[net] = root
                for name, pin in self.loads.get(net, []):
                    cell = self.cells[name]
                    if pin in CLOCK_PINS and (self.is_flop(name) or self.is_macro(name)):
                        sinks.setdefault(name, (root, group))
                    elif cell.startswith("ICG") and pin == "CLK":
                        stack += [(out, group) for out in self.outputs[name]]
                    elif name.startswith("u_clocks.") and cell.startswith("AO22"):
                        found = re.search(r"g_group\[(\d+)\]", name)
                        mux = f"group {found.group(1)}" if found else re.sub(r"^u_clocks\.u_|\.u_cell$", "", name).replace("_", " ")
                        stack += [(out, mux) for out in self.outputs[name]]
                    elif re.match(r"(BUF|INV|HB)", cell):
                        stack += [(out, group) for out in self.outputs[name]]
        return clock_nets, sinks

    def clock_sinks(self, name, is_clock_cell, sinks):
        reached = []
        stack = list(self.outputs[name])
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, _ in self.loads.get(net, []):
                if load in sinks:
                    reached.append(load)
                elif is_clock_cell(load):
                    stack += self.outputs[load]
        return reached

    def attribute_logic(self, logic, seeds):
        # Each logic cell takes the unit of the registers that its output cone reaches. Where that
        # cone spans units, the units that also feed the cell decide, and then the nearest register.
        order = self.topological(logic)
        fanout = {}
        nearest = {}
        for name in reversed(order):
            mask = 0
            best = None
            for net in self.outputs[name]:
                port = next((UNITS.index(unit) for pattern, unit in PORT_UNITS if re.match(pattern, net)), None)
                if port is not None:
                    mask |= 1 << port
                    best = (1, port)
                for load, _ in self.loads.get(net, []):
                    candidate = None
                    if load in seeds:
                        mask |= 1 << seeds[load]
                        candidate = (1, seeds[load])
                    elif load in fanout:
                        mask |= fanout[load]
                        if nearest[load]:
                            candidate = (nearest[load][0] + 1, nearest[load][1])
                    if candidate and (best is None or candidate < best):
                        best = candidate
            fanout[name] = mask
            nearest[name] = best
        fanin = {}
        for name in order:
            mask = 0
            for net in self.inputs[name]:
                source = self.driver.get(net)
                if source in seeds:
                    mask |= 1 << seeds[source]
                elif source in fanin:
                    mask |= fanin[source]
            fanin[name] = mask
        result = {}
        for name in order:
            both = fanout[name] & fanin[name]
            if bin(fanout[name]).count("1") == 1:
                result[name] = (fanout[name].bit_length() - 1, "output cone")
            elif bin(both).count("1") == 1:
                result[name] = (both.bit_length() - 1, "output and input cones")
            elif nearest[name]:
                result[name] = (nearest[name][1], "nearest register downstream")
            elif bin(fanin[name]).count("1") == 1:
                result[name] = (fanin[name].bit_length() - 1, "input cone")
            else:
                result[name] = (None, "unattributed")
        return result

    def topological(self, logic):
        count = {name: 0 for name in logic}
        for name in logic:
            count[name] = sum(1 for net in self.inputs[name] if self.driver.get(net) in logic)
        ready = [name for name, value in count.items() if value == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for net in self.outputs[name]:
                for load, _ in self.loads.get(net, []):
                    if load in count:
                        count[load] -= 1
                        if count[load] == 0:
                            ready.append(load)
        if len(order) != len(logic):
            raise InputError(f"combinational loop through {len(logic) - len(order)} cells")
        return order


# BANK PROBE
def write_probe(arguments):
    run = arguments.run.rstrip("/")
    _, window, workload = read_report(run)
    banks = Design(read_netlist(f"{run}/layout/final.v")).banks()
    names = sorted(bank for bank in banks if not bank.startswith("scan_lockup"))
    lines = ["`timescale 1ns/1ps", "module power_bank_probe;", "  int file, cycles;"]
    for index, bank in enumerate(names):
        bits = ", ".join(f"mre_tb.dut.{register_of(flop)}" for flop in sorted(banks[bank]))
        lines.append(f"  wire [{len(banks[bank]) - 1}:0] value{index} = {{{bits}}};")
        lines.append(f"  logic [{len(banks[bank]) - 1}:0] last{index};")
    lines += [f"  int loads [{len(names)}];", f"  longint toggles [{len(names)}];", ""]

    # Sampled on the falling edge, so that each count belongs to the rising edge before it
    lines.append("  always @(negedge mre_tb.dut.clk_core) begin")
    lines.append(f"    if ($realtime > {window[0]} && $realtime <= {window[1]}) begin")
    lines.append("      cycles++;")
    for index in range(len(names)):
        lines.append(f"      if (value{index} !== last{index}) begin loads[{index}]++; "
                     f"toggles[{index}] += $countones(value{index} ^ last{index}); end")
    lines.append("    end")
    lines += [f"    last{index} = value{index};" for index in range(len(names))]
    lines += ["  end", "", "  final begin", f'    file = $fopen("{arguments.loads}", "w");']
    for index, bank in enumerate(names):
        lines.append(f'    $fdisplay(file, "{bank} %0d %0d %0d {len(banks[bank])}", loads[{index}], cycles, toggles[{index}]);')
    lines += ["    $fclose(file);", "  end", "endmodule"]
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(arguments.output.rsplit(".", 1)[0] + ".args", "w") as file:
        file.write(f"+test={workload[0]} +period_ns={workload[1]}\n")


# POWER BY UNIT, CLASS AND BANK
def measure(arguments):
    run = arguments.run.rstrip("/")
    figures, _, _ = read_report(run)
    try:
        with opened(arguments.limits) as file:
            macro_mw = tomllib.loads(file.read())["power"]["macro_mw"]
    except (KeyError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{arguments.limits}: no power.macro_mw ({error})")
    instances = read_instances(f"{run}/power/instances.tsv")
    groups = read_groups(f"{run}/power/clocks.log")
    activity = read_activity(f"{run}/activity/activity.tcl")
    design = Design(read_netlist(f"{run}/layout/final.v"))
    with opened(arguments.hold_cells) as file:
        hold_cells = {line.strip() for line in file if line.strip()}
    loads = read_loads(arguments.loads)

    # CELL CLASSES
    for name, (cell, power) in instances.items():
        if power[3] != 0 and name not in design.cells:
            raise InputError(f"{name} has power and is not in the netlist")
    if hold_cells - set(design.cells):
        raise InputError(f"{len(hold_cells - set(design.cells))} hold cells are not in the netlist, "
                         f"e.g. {sorted(hold_cells - set(design.cells))[0]}")
    clock_nets, sinks = design.trace_clocks()
    cell_class = {}
    for name, cell in design.cells.items():
        if name not in instances:
            raise InputError(f"{name} is in the netlist and has no power")
        if design.is_macro(name):
            cell_class[name] = "macros"
        elif design.is_flop(name):
            cell_class[name] = "flops"
        elif any(net in clock_nets for net in design.outputs[name]):
            if cell.startswith("ICG"):
                cell_class[name] = "clock gates"
            elif name.startswith("u_clocks.") and cell.startswith("AO22"):
                cell_class[name] = "clock muxes"
            else:
                cell_class[name] = "clock buffers"
        elif name in hold_cells or (re.fullmatch(r"hold\d+", name) and re.match(r"BUF", cell)):
            cell_class[name] = "hold buffers"
        else:
            cell_class[name] = "other logic"
    for name in design.cells:
        if design.is_flop(name) and name not in sinks:
            raise InputError(f"{name} has no clock")

    unlisted_hold = sorted(name for name, cls in cell_class.items()
                           if cls == "hold buffers" and name not in hold_cells)

    # Sign-off's own split holds the classes to it
    signoff_split = collections.Counter()
    for name, cls in cell_class.items():
        if cls == "macros":
            continue
        group = groups.get(name, "combinational")
        signoff_split[group] += instances[name][1][3]
        expected = {"flops": "sequential", "clock buffers": "clock", "clock gates": "clock",
                    "clock muxes": "clock"}.get(cls, "combinational")
        functional = any(clock_nets.get(net) in ("clk_core", "clk_cfg") for net in design.outputs[name])
        if group != expected and (cls == "flops" or functional or expected == "combinational"):
            raise InputError(f"{name} ({design.cells[name]}) is {cls} here and {group} in sign-off's split")

    # UNITS
    unit = {}
    for name, cls in cell_class.items():
        if cls in ("flops", "clock gates", "clock muxes", "macros"):
            unit[name] = unit_of(name)
    leaf_share = collections.defaultdict(float)
    for name, cls in cell_class.items():
        if cls == "clock buffers":
            reached = design.clock_sinks(name, lambda load: cell_class.get(load, "").startswith("clock"), sinks)
            units = collections.Counter(unit[sink] for sink in reached)
            top, count = units.most_common(1)[0] if units else (TRUNK, 0)
            unit[name] = top if count >= 0.9 * len(reached) else TRUNK
            direct = [load for net in design.outputs[name] for load, _ in design.loads.get(net, []) if load in sinks]
            if direct and len(direct) == len(reached):
                for sink in direct:
                    leaf_share[sink] += instances[name][1][3] / len(direct)
    seeds = {name: UNITS.index(unit[name]) for name, cls in cell_class.items()
             if cls in ("flops", "macros", "clock gates", "clock muxes")}
    logic = {name for name, cls in cell_class.items() if cls in ("hold buffers", "other logic")}
    rules = collections.defaultdict(lambda: [0, 0.0])
    for name, (index, rule) in design.attribute_logic(logic, seeds).items():
        unit[name] = UNITS[index] if index is not None else "unattributed"
        rules[rule][0] += 1
        rules[rule][1] += instances[name][1][3]

    # TOTALS
    by_unit = collections.defaultdict(lambda: [0.0] * 4)
    by_class = collections.defaultdict(lambda: [0.0] * 4)
    unit_class = collections.defaultdict(float)
    counts = collections.Counter()
    for name, cls in cell_class.items():
        if cls == "macros":
            target = "SRAM macros"
        else:
            target = unit[name]
        for index in range(4):
            by_unit[target][index] += instances[name][1][index]
            by_class[cls][index] += instances[name][1][index]
        unit_class[(target, cls)] += instances[name][1][3]
        counts[cls] += 1
    cells_total = sum(by_class[cls][3] for cls in CLASSES)
    macro_model = sum(macro_mw.get(design.cells[name], 0.0) for name, cls in cell_class.items() if cls == "macros")
    macro_total = by_class["macros"][3] + macro_model

    # SELF-CHECK
    checks = [
        ("cells", cells_total, figures["power_mw"] - figures["macro_power_mw"]),
        ("macros", macro_total, figures["macro_power_mw"]),
        ("block", cells_total + macro_total, figures["power_mw"]),
        ("internal", sum(value[0] for value in by_class.values()), figures["internal_power_mw"]),
        ("switching", sum(value[1] for value in by_class.values()), figures["switching_power_mw"]),
        ("leakage", sum(value[2] for value in by_class.values()), figures["leakage_power_mw"]),
        ("clock", signoff_split["clock"], figures["clock_power_mw"]),
        ("sequential", signoff_split["sequential"], figures["sequential_power_mw"]),
        ("combinational", signoff_split["combinational"], figures["combinational_power_mw"]),
        ("by unit", sum(value[3] for value in by_unit.values()), figures["power_mw"] - macro_model),
    ]
    for label, summed, reported in checks:
        if abs(summed - reported) > TOLERANCE_MW:
            raise InputError(f"{label} power sums to {summed:.3f} mW and the report gives {reported:.3f} mW")

    # BANKS
    edges_per_second = activity["clk_core"][0]
    bank_rows = []
    for bank, flops in design.banks().items():
        clocked = []
        toggles = []
        for flop in flops:
            output = "QN" if f"{flop}.QN" in activity else "Q"
            for pin, values, scale in (("CLK", clocked, edges_per_second), (output, toggles, edges_per_second / 2)):
                if f"{flop}.{pin}" not in activity:
                    raise InputError(f"no activity for {flop}.{pin}")
                values.append(activity[f"{flop}.{pin}"][0] / scale)
        toggle = sum(toggles) / len(toggles)
        if bank.startswith("scan_lockup"):
            load = toggle
        elif bank not in loads:
            raise InputError(f"{arguments.loads}: no bank {bank}")
        else:
            load, simulated = loads[bank]
            if abs(simulated - toggle) > TOGGLE_TOLERANCE:
                raise InputError(f"{bank} toggles {simulated:.4f} a bit and cycle in the simulation and "
                                 f"{toggle:.4f} in sign-off's activity, so the simulation is not the workload")
        clocked_mean = sum(clocked) / len(clocked)
        flop_power = sum(instances[flop][1][3] for flop in flops)
        leaf = sum(leaf_share[flop] for flop in flops)
        idle = max(0.0, clocked_mean - load) / clocked_mean if clocked_mean > 0 else 0.0
        bank_rows.append({
            "bank": bank, "unit": unit[flops[0]], "flops": len(flops), "clocked": clocked_mean,
            "load": load, "toggle": toggle, "power": flop_power, "leaf": leaf,
            "idle": (flop_power + leaf) * idle,
            "clocks": collections.Counter(sinks[flop][1] for flop in flops),
            "enable": all(re.search(r"\$_S?DFFE_", flop) for flop in flops),
        })
    bank_rows.sort(key=lambda row: (-row["idle"], row["bank"]))
    return {
        "figures": figures, "by_unit": by_unit, "by_class": by_class, "unit_class": unit_class,
        "counts": counts, "rules": rules, "banks": bank_rows, "macro_model": macro_model,
        "cells_total": cells_total, "checks": checks, "unlisted_hold": unlisted_hold,
        "unlisted_hold_mw": sum(instances[name][1][3] for name in unlisted_hold),
    }


# TABLES
def rst_table(header, rows):
    text = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(text):
        cells = [value.ljust(width) if column == 0 else value.rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def section(title, table):
    return [title, "-" * len(title), "", table, ""]


def chosen(row):
    return idle(row) and row["enable"]


def idle(row):
    return (row["flops"] >= GATE_MIN_FLOPS and row["clocked"] > 0
            and row["load"] <= GATE_MAX_LOAD_SHARE * row["clocked"] and row["idle"] >= GATE_MIN_IDLE_MW)


def bank_table(rows):
    header = ["bank", "flops", "group clock", "enable", "clocked", "loads", "Q toggles", "flops mW", "leaf clock mW",
              "idle mW"]
    body = []
    for row in rows:
        clocks = ", ".join(name + (f" ({count})" if len(row["clocks"]) > 1 else "")
                           for name, count in sorted(row["clocks"].items()))
        body.append([row["bank"], row["flops"], clocks, "yes" if row["enable"] else "no",
                     f"{row['clocked']:.3f}", f"{row['load']:.3f}",
                     f"{row['toggle']:.3f}", f"{row['power']:.3f}", f"{row['leaf']:.3f}", f"{row['idle']:.3f}"])
    return rst_table(header, body)


def render(result, bank_count):
    by_unit, by_class, total = result["by_unit"], result["by_class"], result["cells_total"]
    out = []

    units = sorted((name for name in by_unit if name != "SRAM macros"), key=lambda name: -by_unit[name][3])
    rows = [[name] + [f"{value:.3f}" for value in by_unit[name]] + [f"{100 * by_unit[name][3] / total:.1f}"]
            for name in units]
    rows.append(["cells"] + [f"{sum(by_unit[name][index] for name in units):.3f}" for index in range(4)] + ["100.0"])
    out += section("Power by unit (mW)", rst_table(["unit", "internal", "switching", "leakage", "total", "%"], rows))

    rows = [[cls, result["counts"][cls]] + [f"{value:.3f}" for value in by_class[cls]]
            + [f"{100 * by_class[cls][3] / total:.1f}"] for cls in CLASSES]
    rows.append(["cells", sum(result["counts"][cls] for cls in CLASSES)]
                + [f"{sum(by_class[cls][index] for cls in CLASSES):.3f}" for index in range(4)] + ["100.0"])
    rows.append(["macros, Liberty", result["counts"]["macros"]] + [f"{value:.3f}" for value in by_class["macros"]] + [""])
    rows.append(["macros, per-macro figure", "", "", "", "", f"{result['macro_model']:.3f}", ""])
    rows.append(["block", "", "", "", "", f"{result['figures']['power_mw']:.3f}", ""])
    out += section("Power by cell class (mW)",
                   rst_table(["class", "cells", "internal", "switching", "leakage", "total", "%"], rows))
    if result["unlisted_hold"]:
        names = result["unlisted_hold"]
        out += [f"Hold buffers include {len(names)} buffers named as the hold repair names them and missing from "
                f"the flow's list ({names[0]} to {names[-1]}, {result['unlisted_hold_mw']:.3f} mW).", ""]

    rows = [[name] + [f"{result['unit_class'][(name, cls)]:.3f}" for cls in CLASSES] for name in units]
    out += section("Power by unit and class (mW)", rst_table(["unit"] + CLASSES, rows))

    rows = [[rule, count, f"{power:.3f}"] for rule, (count, power) in result["rules"].items()]
    out += section("Logic and hold buffers by attribution rule", rst_table(["attributed by", "cells", "mW"], rows))

    out += section("Register banks by clocked-but-idle power", bank_table(result["banks"][:bank_count]))

    picks = [row for row in result["banks"] if chosen(row)]
    out += section("Banks chosen for a gate", bank_table(picks)) if picks else ["No bank meets the rule for a gate.", ""]
    out += [f"{len(picks)} banks, {sum(row['flops'] for row in picks)} flops, "
            f"{sum(row['idle'] for row in picks):.3f} mW clocked while idle "
            f"(flops and their leaf clock buffers).", ""]
    others = [row for row in result["banks"] if idle(row) and not row["enable"]]
    if others:
        out += section("Idle banks that the RTL loads in every cycle", bank_table(others))
        out += [f"{len(others)} banks, {sum(row['flops'] for row in others)} flops, "
                f"{sum(row['idle'] for row in others):.3f} mW clocked while idle.", ""]

    rows = [[label, f"{summed:.3f}", f"{reported:.3f}"] for label, summed, reported in result["checks"]]
    out += section("Sums against the report", rst_table(["figure", "summed mW", "report mW"], rows))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe", help="write the simulation probe that counts each bank's loads")
    probe.add_argument("run", help="output folder of sign-off's power check")
    probe.add_argument("--loads", required=True, help="counts file that the simulation writes")
    probe.add_argument("--output", "-o", required=True)
    tables = commands.add_parser("tables", help="power by unit, class and register bank")
    tables.add_argument("run", help="output folder of sign-off's power check")
    tables.add_argument("--hold-cells", required=True)
    tables.add_argument("--limits", required=True, help="the level's limits, for the per-macro figures")
    tables.add_argument("--loads", required=True, help="counts file that the probe's simulation wrote")
    tables.add_argument("--banks", type=int, default=40, help="rows of the bank table")
    tables.add_argument("--output", "-o")
    arguments = parser.parse_args()
    try:
        if arguments.command == "probe":
            write_probe(arguments)
            return
        text = render(measure(arguments), arguments.banks)
    except InputError as error:
        sys.exit(f"power_table: FAIL: {error}")
    if arguments.output:
        with open(arguments.output, "w") as file:
            file.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
