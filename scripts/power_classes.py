#!/usr/bin/env python3
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
GATE = re.compile(r"ICG")
SEQUENTIAL = re.compile(r"(S?DFF|SDF|ASYNC_DFF|DHL|DLL)")
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "CORE TIEHIGH", "CORE TIELOW", "ENDCAP", "CORE ANTENNACELL")
NUMBER = re.compile(r"[-+]?[\d.]+")
CLASSES = ["macros, Liberty", "macros, analysis figures", "partitions", "clock buffers", "clock gates",
           "flops behind a clock gate", "flops on an ungated leaf", "flops with a tied clock",
           "combinational cells", "inverters off the clock", "port buffers", "repair buffers",
           "tap, fill and tie cells"]


class Failure(Exception):
    pass


def opened(path):
    if not Path(path).is_file():
        raise Failure(f"missing file {path}")
    return open(path)


# INPUTS
def read_config(path):
    with opened(path) as file:
        config = tomllib.loads(file.read())
    includes = config.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in read_config(ROOT / include).items():
            if isinstance(value, dict):
                config.setdefault(key, {}).update(value)
            elif isinstance(value, list):
                config[key] = config.get(key, []) + value
            else:
                config.setdefault(key, value)
    return config


def read_table(path):
    rows = {}
    with opened(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n") or fields[0] in rows:
                    raise ValueError
                rows[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}") from None
    return rows


def read_lef(paths):
    classes, outputs, macro, pin = {}, defaultdict(set), None, None
    for path in paths:
        with opened(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["CLASS"] and macro:
                    classes.setdefault(macro, " ".join(words[1:]).rstrip(" ;"))
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
                elif words[:2] == ["END", macro]:
                    macro = None
    return classes, outputs


def wire_length(words):
    total, last, virtual, index = 0, None, False, 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            last = None
        elif word == "VIRTUAL":
            virtual = True
        elif word == "RECT":
            index = words.index(")", index)
        elif word == "(":
            x, y = words[index + 1:index + 3]
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last and not virtual:
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last, virtual = point, False
            index = words.index(")", index)
        index += 1
    return total


def read_def(path):
    cells, ports, nets, clock_nets, lengths = {}, {}, {}, set(), {}
    units, section, statement = 1000, None, []
    with opened(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                cells[words[1].replace("\\", "")] = words[2]
            elif section == "PINS" and words[0] == "-":
                ports[words[1]] = words[words.index("NET") + 1]
            elif section == "NETS":
                statement.extend(words)
                if words[-1] != ";":
                    continue
                name = statement[1].replace("\\", "")
                plus = statement.index("+") if "+" in statement else len(statement)
                pins = statement[2:plus]
                nets[name] = [(pins[i + 1].replace("\\", ""), pins[i + 2]) for i in range(0, len(pins), 4)]
                if "CLOCK" in statement[plus:plus + 3]:
                    clock_nets.add(name)
                lengths[name] = wire_length(statement[plus:]) / units
                statement = []
    if not cells or not nets:
        raise Failure(f"{path}: no components or nets")
    return cells, ports, nets, clock_nets, lengths


def read_activity(path):
    activity = {}
    entry = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    with opened(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith('set "::so::activity'):
                match = entry.fullmatch(line.strip())
                if not match:
                    raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}")
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


# CLOCK TREE
# Clocks enter at the ports whose nets the clock tree builder marked as clock.
def trace_clocks(ports, nets, clock_nets, cells, pins, lef_class, outputs):
    queue = [(net, False) for net in ports.values() if net in clock_nets]
    if not queue:
        raise Failure("no port drives a clock net")
    clock_cells, sinks, seen = {}, {}, set()
    while queue:
        net, gated = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            cell = cells.get(instance)
            if instance == "PIN" or pin in outputs[cell]:
                continue
            if BUFFER.match(cell) or GATE.match(cell):
                clock_cells[instance] = gated
                queue.extend((out_net, gated or bool(GATE.match(cell))) for out_pin, out_net in pins[instance]
                             if out_pin in outputs[cell])
            elif (SEQUENTIAL.match(cell) and pin == "CLK") or lef_class[cell] == "BLOCK":
                sinks[instance] = gated
            else:
                raise Failure(f"clock net {net} reaches {instance} pin {pin} ({cell}), which no class covers")
    return clock_cells, sinks, seen


# OUTPUT
def spread(values, style):
    low, high = style.format(min(values)), style.format(max(values))
    return low if low == high else f"{low} to {high}"


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(text).rjust(width) if NUMBER.fullmatch(str(text)) else str(text).ljust(width)
                               for text, width in zip(row, widths)).rstrip())
    return "\n".join(lines + [rule])


def main(run):
    # SIGN-OFF RUN
    with opened(run / "report.json") as file:
        report = json.load(file)
    figures = report["figures"]
    for figure in ("power_mw", "workload_ns"):
        if figure not in figures:
            raise Failure(f"{run}/report.json has no figure {figure}")
    config = read_config(ROOT / "signoff" / f"{report['name']}.toml")
    analysis = config.get("power", {}).get("macro_mw", {})
    table = read_table(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")

    # LAYOUT AS SIGN-OFF READ IT
    with opened(run / "layout" / "export.tcl") as file:
        lefs = re.findall(r'"([^"]+\.lef)"', next((line for line in file if "::so::lefs" in line), ""))
    if not lefs:
        raise Failure(f"{run}/layout/export.tcl names no LEF")
    lef_class, outputs = read_lef(lefs)
    cells, ports, nets, clock_nets, lengths = read_def(run / "layout" / "final.def")
    missing = sorted(set(cells) - set(table))
    if missing:
        raise Failure(f"{len(missing)} instances of the layout are not in the power table, first {missing[0]}")
    for instance, row in table.items():
        if cells.get(instance) != row[0] or row[0] not in lef_class:
            raise Failure(f"{instance} ({row[0]}) is not in the layout as that cell, or has no LEF")
    pins, drivers = defaultdict(list), {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pins[instance].append((pin, net))
            if instance == "PIN":
                drivers.setdefault(net, (instance, pin))
            elif pin in outputs[cells[instance]]:
                drivers[net] = (instance, pin)
    port_nets = set(ports.values())
    clock_cells, sinks, clock_net_set = trace_clocks(ports, nets, clock_nets, cells, pins, lef_class, outputs)

    # PARTITIONS
    # The power check's notes say whether the top counted a partition at its own run's power.
    levels = {item["name"] for item in report["checks"].get("levels", {}).get("items", [])}
    reports = {macro["name"]: re.sub(r"\$(\w+)", lambda match: config["vars"][match.group(1)], macro["report"])
               for macro in config.get("macro", []) if "report" in macro}
    power_notes = report["checks"].get("power", {}).get("notes", [])
    partition_mw, notes = {}, []
    for cell in sorted(levels):
        path = reports.get(cell, f"build/signoff/{cell}/report.json")
        counted = [note for note in power_notes if note.startswith(f"each {cell} counts with the ")]
        if counted:
            with opened(ROOT / path) as file:
                partition_mw[cell] = json.load(file)["figures"]["power_mw"]
            stated = float(NUMBER.search(counted[0][len(f"each {cell} counts with the "):]).group())
            if abs(stated - partition_mw[cell]) > 0.005:
                raise Failure(f"the power check counts {cell} at {stated} mW, its run {path} states {partition_mw[cell]}")
            notes.append(f"Each {cell} counts at {partition_mw[cell]:.3f} mW, the figure of its own run {path}.")
        else:
            notes.append(f"The power check did not count {cell} at its own run's figure, so this run counts each "
                         f"{cell} at its row in the table.")

    # CLASSES
    power, count, macros = defaultdict(float), defaultdict(int), defaultdict(list)
    for instance, (cell, *_, total) in table.items():
        category = lef_class[cell]
        clock_driver = drivers.get(dict(pins[instance]).get("CLK"), ("PIN", ""))[0]
        if category == "BLOCK" and cell in levels:
            name = "partitions"
            total = partition_mw.get(cell, total + analysis.get(cell, 0.0))
        elif category == "BLOCK":
            name = "macros, Liberty"
            macros[cell].append(instance)
            power["macros, analysis figures"] += analysis.get(cell, 0.0)
            count["macros, analysis figures"] += cell in analysis
        elif category.startswith(PHYSICAL):
            name = "tap, fill and tie cells"
        elif GATE.match(cell) and instance in clock_cells:
            name = "clock gates"
        elif SEQUENTIAL.match(cell) and instance in sinks:
            name = "flops behind a clock gate" if sinks[instance] else "flops on an ungated leaf"
        elif SEQUENTIAL.match(cell) and clock_driver != "PIN" and lef_class[cells[clock_driver]].startswith(PHYSICAL):
            name = "flops with a tied clock"
        elif instance in clock_cells:
            name = "clock buffers"
        elif cell.startswith(("INV", "CKINV")):
            name = "inverters off the clock"
        elif cell.startswith(("BUF", "HB")):
            name = "port buffers" if any(net in port_nets for _, net in pins[instance]) else "repair buffers"
        elif category == "CORE" and outputs[cell] and not GATE.match(cell) and not SEQUENTIAL.match(cell):
            name = "combinational cells"
        else:
            raise Failure(f"{instance} ({cell}, LEF class {category}) fits no class")
        power[name] += total
        count[name] += 1

    whole, stated = sum(power.values()), figures["power_mw"]
    rows = [[name[0].upper() + name[1:], count[name], f"{power[name]:.3f}", f"{100 * power[name] / stated:.1f}"]
            for name in CLASSES if count[name]]
    rows += [["Sum of classes", len(table), f"{whole:.3f}", f"{100 * whole / stated:.1f}"],
             ["Report power_mw", "", f"{stated:.3f}", "100.0"],
             ["Difference", "", f"{round(whole - stated, 3) + 0.0:+.3f}", ""]]
    print(f"Power by class, {report['name']} ({run})\n")
    print(rst_table(["Class", "Instances", "Power (mW)", "Share (%)"], rows))
    for note in notes:
        print(f"\n{note}")

    # MACROS
    # The activity gives transitions per second and the share of time high at each macro pin.
    seconds = figures["workload_ns"] * 1e-9
    rows = []
    for cell, instances in sorted(macros.items()):
        edges = [activity[f"{instance}.clk"][0] * seconds for instance in instances if f"{instance}.clk" in activity]
        duties = [activity[f"{instance}.ce_in"][1] for instance in instances if f"{instance}.ce_in" in activity]
        rows.append([cell, len(instances), sum(sinks.get(instance, False) for instance in instances),
                     spread(edges, "{:.0f}") if len(edges) == len(instances) else "not in the activity",
                     spread(duties, "{:.3f}") if len(duties) == len(instances) else "not in the activity",
                     f"{sum(table[instance][4] for instance in instances):.3f}",
                     f"{analysis.get(cell, 0.0) * len(instances):.3f}"])
    if rows:
        print(f"\nMacros over the workload of {figures['workload_ns']:.3f} ns. Clock edges count each rise and "
              "fall at clk, which the models charge alike. The duty is the share of the time with ce_in high.\n")
        print(rst_table(["Macro", "Count", "Gated clk", "Clock edges per macro", "ce_in duty", "Liberty (mW)",
                         "Analysis (mW)"], rows))

    # LONGEST NETS
    rows = []
    for net in sorted(lengths, key=lengths.get, reverse=True)[:10]:
        driver, pin = drivers.get(net, ("none", ""))
        rows.append([net, f"{lengths[net]:.1f}", len(nets[net]) - 1,
                     f"port {pin}" if driver == "PIN" else f"{driver} {pin}", cells.get(driver, ""),
                     f"{table[driver][2]:.4f}" if driver in table else "", "yes" if net in clock_net_set else "no"])
    routed = f", {figures['wire_length_um']:.1f} um in sign-off" if "wire_length_um" in figures else ""
    print(f"\nLongest nets by routed length in the DEF ({sum(lengths.values()):.1f} um in all{routed}). "
          "Switching power is that of the driving cell's outputs.\n")
    print(rst_table(["Net", "Length (um)", "Fanout", "Driver", "Cell", "Switching (mW)", "Clock"], rows))

    if abs(whole - stated) > 0.005:
        raise Failure(f"the classes sum to {whole:.3f} mW and the report gives {stated:.3f} mW")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: power_classes.py SIGNOFF_RUN_FOLDER")
    try:
        main(Path(sys.argv[1]))
    except Failure as error:
        sys.exit(f"FAIL: {error}")
