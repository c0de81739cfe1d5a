import glob
import gzip
import os
import re
import subprocess
import sys

# CONE COMPARISON
# Every register input, clock-gate enable, partition input and output port
# of two synthesized netlists is an endpoint, and every register output,
# partition output and input port is a free input shared by name. Each
# netlist is cut at its registers into one combinational module, and each
# endpoint is proved equal in both, or not, on its own cone. Synthesis sizes
# and restructures the two netlists differently, so the cones are compared
# by function, not by cell. The endpoints that differ, and those that only
# one side has, are the change.
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
CUT_PINS = ("QN", "Q", "GCLK")
SKIP_PINS = ("CLK", "SI", "SE")


def read_functions(lib_files):
    cells = set()
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cells.add(cell.group(1))
    return cells


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", body):
            if connection.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in connection.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = connection.strip().lstrip("\\")
        cells[name.lstrip("\\").strip()] = (master, pins)
    assigns = [(left.lstrip("\\"), right.lstrip("\\"))
               for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)]
    inputs = []
    outputs = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
        for port in names.split(","):
            port = port.strip().lstrip("\\")
            bits = [port]
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                bits = [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (outputs if direction == "output" else inputs).extend(bits)
    return cells, assigns, inputs, outputs


def identifier(name):
    return "\\" + name + " "


def cut(netlist, library):
    cells, assigns, inputs, outputs = netlist
    driven = set()
    for master, pins in cells.values():
        if master in library and not SEQUENTIAL.match(master):
            for pin, net in pins.items():
                if pin in ("Y", "CON", "SN", "H", "L"):
                    driven.add(net)
    free = {port: port for port in inputs}
    endpoints = {f"port:{port}": port for port in outputs}
    body = []
    for name, (master, pins) in cells.items():
        if SEQUENTIAL.match(master):
            for pin, net in pins.items():
                if pin == "QN":
                    body.append(f"  assign {identifier(net)} = ~{identifier('state:' + name)};")
                    free["state:" + name] = "state:" + name
                elif pin == "Q":
                    body.append(f"  assign {identifier(net)} = {identifier('state:' + name)};")
                    free["state:" + name] = "state:" + name
                elif pin not in SKIP_PINS and pin not in CUT_PINS:
                    endpoints[f"{name}/{pin}"] = net
        elif master.startswith("TIELO") or master.startswith("TIEHI"):
            for net in pins.values():
                body.append(f"  assign {identifier(net)} = 1'b{0 if master.startswith('TIELO') else 1};")
        elif master not in library:
            for pin, net in pins.items():
                if net in driven or net in inputs or re.fullmatch(r"\d+'[bh]\w+", net):
                    endpoints[f"{name}/{pin}"] = net
                else:
                    body.append(f"  assign {identifier(net)} = {identifier('block:' + name + '/' + pin)};")
                    free[f"block:{name}/{pin}"] = f"block:{name}/{pin}"
        else:
            connections = ", ".join(f".{pin}({identifier(net)})" for pin, net in pins.items())
            body.append(f"  {master} {identifier('cell:' + name)} ({connections});")
    for left, right in assigns:
        body.append(f"  assign {identifier(left)} = {right if re.fullmatch(chr(92) + 'd+' + chr(39) + '[bh]' + chr(92) + 'w+', right) else identifier(right)};")
    return free, endpoints, body


def write_module(path, module, inputs, endpoints, body, present):
    # Internal nets get the module's own prefix, so that the proof pairs the
    # two sides by their ports alone.
    shared = set(inputs)

    def local(match):
        name = match.group(1)
        if name in shared:
            return match.group(0)
        return "\\" + module + ":" + name + " "

    body = [re.sub(r"\\(\S+) ", local, line) for line in body]
    present = {name: (source if source in shared or re.fullmatch(r"\d+'[bh]\w+", source) else module + ":" + source)
               for name, source in present.items()}
    nets = set()
    for line in body:
        if not line.lstrip().startswith("assign"):
            line = line.split("(", 1)[1]
        nets.update(re.findall(r"\\(\S+) ", line))
    with open(path, "w") as stream:
        stream.write(f"module {module} (\n")
        ports = [f"  input {identifier(name)}" for name in inputs]
        ports += [f"  output {identifier('endpoint:' + name)}" for name in sorted(endpoints)]
        stream.write(",\n".join(ports) + "\n);\n")
        for net in sorted(nets - set(inputs)):
            stream.write(f"  wire {identifier(net)};\n")
        stream.write("\n".join(body) + "\n")
        for name in sorted(endpoints):
            source = present.get(name)
            value = identifier(source) if source else "1'b0"
            if source and re.fullmatch(r"\d+'[bh]\w+", source):
                value = source
            stream.write(f"  assign {identifier('endpoint:' + name)} = {value};\n")
        stream.write("endmodule\n")


def main():
    before_path, after_path, report_path = sys.argv[1:4]
    lib_files = []
    for pattern in sys.argv[4:]:
        lib_files.extend(sorted(glob.glob(pattern)))
    library = read_functions(lib_files)
    if not library:
        sys.exit("compare: no cells read from the Liberty files")
    work = os.path.dirname(os.path.abspath(report_path))
    sides = []
    for path in (before_path, after_path):
        sides.append(cut(read_netlist(path), library))
    inputs = sorted(set(sides[0][0]) | set(sides[1][0]))
    every = set(sides[0][1]) | set(sides[1][1])
    added = sorted(set(sides[1][1]) - set(sides[0][1]))
    removed = sorted(set(sides[0][1]) - set(sides[1][1]))
    for module, (free, endpoints, body) in zip(("before", "after"), sides):
        write_module(f"{work}/compare_{module}.v", module, inputs, every, body, endpoints)

    # PROOF
    # Yosys reads the cells' functions from Liberty, which wants plain files.
    plain = []
    for path in lib_files:
        target = f"{work}/compare_{os.path.basename(path).removesuffix('.gz')}"
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source, open(target, "w") as copy:
            copy.write(source.read())
        plain.append(target)
    script = f"{work}/compare.ys"
    with open(script, "w") as stream:
        stream.write(f"read_liberty -ignore_miss_func -ignore_miss_dir {' '.join(plain)}\n")
        stream.write(f"read_verilog {work}/compare_before.v\n")
        stream.write(f"read_verilog {work}/compare_after.v\n")
        stream.write("hierarchy -check\nflatten\nopt_clean\n")
        stream.write("equiv_make before after equiv\nhierarchy -top equiv\nequiv_simple -undef\nequiv_status\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/compare.log", "-s", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = open(f"{work}/compare.log").read()
    if "Found" not in log or "$equiv cells" not in log:
        sys.exit(f"compare: the proof gave no status (exit {result.returncode}); see {work}/compare.log")
    unproven = set()
    for line in log.splitlines():
        match = re.search(r"Unproven \$equiv \S+: \\?endpoint:(.+?)_gold", line)
        if match:
            unproven.add(match.group(1))
    changed = sorted(unproven - set(added) - set(removed))
    with open(report_path, "w") as stream:
        for kind, points in (("added", added), ("removed", removed), ("changed", changed)):
            for point in points:
                stream.write(f"{kind} {point}\n")
    print(f"compare: {len(every)} endpoints; {len(added)} added, {len(removed)} removed, {len(changed)} changed")
    if not (added or removed or changed):
        sys.exit("compare: the netlists do not differ")


if __name__ == "__main__":
    main()
