#!/usr/bin/env python3
"""usage: kit_update.py SOURCE OUTPUT

SOURCE is the installed platform. OUTPUT receives asap7/, the updated platform that the flow
takes as PLATFORM_DIR, with banned_cells.txt and manifest.txt beside it.
"""

import gzip
import itertools
import re
import shutil
import sys
from pathlib import Path

# UPDATE
CAPACITANCE_SCALE = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.10, "M5": 1.10, "M6": 1.06, "M7": 1.06}
RULES_LAYERS = {index: f"M{index}" for index in range(1, 10)}  # OpenRCX's Metal N is the Nth routing layer
BANNED_FLAVOUR = "SLVT"
BANNED_SUFFIX = "_ASAP7_75t_SL"
INVERTER_MAX_DRIVE = 1.0
AOI_OAI_INPUTS = 4

# setRC.tcl's set_wire_rc figures are averages over the routing layers, most of them on M2 to M5,
# so they take the larger factor: the estimate can only err on the slow side.
WIRE_RC_SCALE = 1.10

CHANGED_FOLDERS = ("lib", "lib/NLDM", "lef")
SETRC = "setRC.tcl"
RULES = "rcx_patterns.rules"


# LIBERTY FUNCTIONS
def tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]", text)


def parse_function(text):
    """A Liberty function as a nested tuple: ('var', name), ('const', 0/1), ('not', x), ('and'|'or'|'xor', a, b)."""
    stream = tokens(text)
    if "".join(stream) != re.sub(r"\s+", "", text):
        raise ValueError(f"unreadable function {text!r}")
    position = 0

    def peek():
        return stream[position] if position < len(stream) else None

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|", "^"):
            node = ("xor" if take() == "^" else "or", node, term())
        return node

    def term():
        node = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("var", token)
        else:
            raise ValueError(f"unreadable function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position != len(stream):
        raise ValueError(f"unreadable function {text!r}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def names(node):
    if node[0] == "var":
        return {node[1]}
    return set().union(*(names(child) for child in node[1:] if isinstance(child, tuple)))


def and_or_groups(function, inputs):
    """The input groups of a function that is an OR of ANDs of disjoint groups covering every input, else None."""
    points = {bits: function(dict(zip(inputs, bits))) for bits in itertools.product((0, 1), repeat=len(inputs))}
    for low, high in itertools.product(points, repeat=2):
        if all(a <= b for a, b in zip(low, high)) and points[low] > points[high]:
            return None
    minimal = []
    for bits in sorted(points, key=sum):
        chosen = {name for name, bit in zip(inputs, bits) if bit}
        if points[bits] and not any(group <= chosen for group in minimal):
            minimal.append(chosen)
    if sum(len(group) for group in minimal) != len(inputs) or set().union(*minimal) != set(inputs):
        return None
    return sorted(minimal, key=lambda group: (-len(group), sorted(group)))


def classify(inputs, text):
    """'AOI' or 'OAI' with its group sizes (as 211), 'INV', or None."""
    tree = parse_function(text)
    if not names(tree) <= set(inputs):
        return None
    if len(inputs) == 1 and [evaluate(tree, {inputs[0]: bit}) for bit in (0, 1)] == [1, 0]:
        return "INV"
    for family, function in (("AOI", lambda values: 1 - evaluate(tree, values)),
                             ("OAI", lambda values: evaluate(tree, {name: 1 - bit for name, bit in values.items()}))):
        groups = and_or_groups(function, inputs)
        if groups and len(groups) >= 2 and len(groups[0]) >= 2:
            return family + "".join(str(len(group)) for group in groups)
    return None


def drive(cell):
    """Drive strength from the name: x1 is 1, xp33 is 0.33, x5p33 is 5.33."""
    found = re.search(r"x(\d*)(?:p(\d+))?[A-Za-z]*$", cell.removesuffix(BANNED_SUFFIX))
    if not found or not (found[1] or found[2]):
        raise ValueError(f"no drive strength in the name {cell}")
    return float(found[1] or 0) + (float("0." + found[2]) if found[2] else 0.0)


# LIBERTY FILES
def read_text(path):
    opener = gzip.open if path.name.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    if path.name.endswith(".gz"):
        with open(path, "wb") as raw, gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as handle:
            handle.write(text.encode())
    else:
        path.write_text(text)


def liberty_cells(text):
    """{cell: {'inputs': [...], 'outputs': {pin: function or None}, 'sequential': bool}}."""
    cells, cell, pin = {}, None, None
    for line in text.splitlines():
        if found := re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line):
            cell, pin = found[1], None
            cells[cell] = {"inputs": [], "outputs": {}, "sequential": False}
        elif cell is None:
            continue
        elif found := re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line):
            pin = found[1]
        elif re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
            cells[cell]["sequential"] = True
        elif pin and (found := re.match(r"\s*direction\s*:\s*\"?(\w+)", line)):
            if found[1] == "input":
                cells[cell]["inputs"].append(pin)
            elif found[1] in ("output", "inout"):
                cells[cell]["outputs"].setdefault(pin, None)
        elif pin and (found := re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)):
            cells[cell]["outputs"][pin] = found[1]
    return cells


def banned_reason(cell, facts):
    """Why an SLVT cell is banned, or None."""
    if not cell.endswith(BANNED_SUFFIX) or facts["sequential"] or len(facts["outputs"]) != 1:
        return None
    function = next(iter(facts["outputs"].values()))
    if function is None:
        return None
    family = classify(facts["inputs"], function)
    if family == "INV" and drive(cell) <= INVERTER_MAX_DRIVE:
        return f"inverter of drive {drive(cell):g}"
    if family and family[:3] in ("AOI", "OAI") and len(facts["inputs"]) == AOI_OAI_INPUTS:
        return f"{family}, {len(facts['inputs'])} inputs"
    return None


def mark_dont_use(text, banned):
    lines, marked = [], set()
    for line in text.splitlines(keepends=True):
        lines.append(line)
        found = re.match(r"(\s*)cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", line)
        if found and found[2] in banned:
            lines.append(f"{found[1]}  dont_use : true;\n")
            marked.add(found[2])
    return "".join(lines), marked


# LEF
def remove_macros(text, banned):
    """The LEF without the banned macros, and a LEF of those macros alone under the same header."""
    kept, taken, removed, skipping = [], [], set(), None
    header = text[:text.index("\nMACRO ") + 1] if "\nMACRO " in text else ""
    for line in text.splitlines(keepends=True):
        if skipping:
            taken.append(line)
            if re.match(rf"END\s+{re.escape(skipping)}\s*$", line):
                skipping = None
                taken.append("\n")
            continue
        found = re.match(r"MACRO\s+(\S+)\s*$", line)
        if found and found[1] in banned:
            skipping = found[1]
            removed.add(found[1])
            taken.append(line)
            continue
        kept.append(line)
    if skipping:
        raise ValueError(f"MACRO {skipping} has no END")
    return "".join(kept), removed, header + "".join(taken) + "END LIBRARY\n"


# RC FIGURES
def number(value):
    return f"{value:.10g}"


def scale_setrc(text):
    changes, lines = [], []
    for line in text.splitlines(keepends=True):
        layer = re.search(r"set_layer_rc\s+.*-layer\s+(\S+)", line)
        wire = re.search(r"set_wire_rc\s+.*-(signal|clock)\b", line)
        capacitance = re.search(r"(-capacitance\s+)(\S+)", line)
        if capacitance and (layer or wire):
            name = layer[1] if layer else f"wire_rc -{wire[1]}"
            factor = CAPACITANCE_SCALE.get(name, 1.0) if layer else WIRE_RC_SCALE
            if factor != 1.0:
                before = float(capacitance[2])
                after = before * factor
                line = line[:capacitance.start(2)] + number(after) + line[capacitance.end(2):]
                changes.append((name, factor, capacitance[2], number(after)))
        lines.append(line)
    missing = set(CAPACITANCE_SCALE) - {name for name, *_ in changes}
    if missing:
        raise ValueError(f"{SETRC} gives no capacitance for {', '.join(sorted(missing))}")
    return "".join(lines), changes


def scale_rules(text):
    """Coupling (second) and fringe or diagonal (third) columns of every table but RESOVER, by the wire's own layer."""
    lines, changes, section, layer, kind, in_table = [], [], None, None, None, False
    for line in text.splitlines(keepends=True):
        header = re.match(r"Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b(.*)$", line.strip())
        if header:
            layer, section = int(header[1]), line.strip()
            kind = header[2]
        elif line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and kind != "RESOVER":
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{RULES}: a row of {section} has {len(fields)} fields: {line.strip()}")
            factor = CAPACITANCE_SCALE.get(RULES_LAYERS.get(layer), 1.0)
            if factor != 1.0:
                values = [float(field) for field in fields[1:3]]
                scaled = [number(value * factor) if value else field for value, field in zip(values, fields[1:3])]
                line = " ".join([fields[0], *scaled, fields[3]]) + "\n"
                changes.append((section, fields[0], factor, fields[1], scaled[0], fields[2], scaled[1]))
        lines.append(line)
    return "".join(lines), changes


def tech_lef_capacitance(text):
    return re.findall(r"^\s*(CAPACITANCE|EDGECAPACITANCE)\b.*$", text, re.M)


# COPY
def link_tree(root, source, target):
    """Link every entry of source into target, except the folders that hold changed files, which are made afresh."""
    target.mkdir(parents=True)
    for entry in sorted(source.iterdir()):
        if entry.is_dir() and str(entry.relative_to(root)) in CHANGED_FOLDERS:
            link_tree(root, entry, target / entry.name)
        else:
            (target / entry.name).symlink_to(entry.resolve())


def replace(target, text):
    target.unlink()
    write_text(target, text)


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    source, output = Path(argv[0]).resolve(), Path(argv[1]).absolute()
    if not (source / SETRC).exists() or not (source / RULES).exists():
        sys.exit(f"kit_update: {source} is not the ASAP7 platform")
    if output.resolve().is_relative_to(source) or source.is_relative_to(output.resolve()):
        sys.exit("kit_update: the copy must lie outside the installed platform")

    # Built in a scratch folder and renamed at the end, so that a failed run leaves no half copy.
    scratch = output.with_name(output.name + ".partial")
    shutil.rmtree(scratch, ignore_errors=True)
    platform = scratch / "asap7"
    link_tree(source, source, platform)

    # BANNED CELLS
    libraries = sorted((source / "lib/NLDM").glob(f"asap7sc7p5t_*_{BANNED_FLAVOUR}_*_nldm_*.lib*"))
    contents = {path: read_text(path) for path in libraries}
    reasons, defined = {}, {}
    for path, text in contents.items():
        for cell, facts in liberty_cells(text).items():
            defined.setdefault(cell, set()).add(path.name)
            reason = banned_reason(cell, facts)
            if reason and reasons.setdefault(cell, reason) != reason:
                raise ValueError(f"{cell} reads differently in {path.name}")
    corners = {re.search(r"_(SS|TT|FF)_", path.name)[1] for path in libraries}
    for cell in reasons:
        found = {re.search(r"_(SS|TT|FF)_", name)[1] for name in defined[cell]}
        if found != corners:
            raise ValueError(f"{cell} is defined at {sorted(found)} only")
    if not reasons:
        raise ValueError("no cell of the platform meets the ban")
    banned = set(reasons)

    liberty_changes = []
    for path, text in contents.items():
        updated, marked = mark_dont_use(text, banned)
        if marked:
            replace(platform / "lib/NLDM" / path.name, updated)
            liberty_changes.append((path.name, sorted(marked)))

    # The removed macros stay at hand outside the platform, for reading the frozen layout alone.
    lef_changes = []
    for path in sorted((source / "lef").glob("*.lef")):
        text = path.read_text()
        updated, removed, removed_text = remove_macros(text, banned)
        if removed:
            replace(platform / "lef" / path.name, updated)
            (scratch / f"banned_{path.name}").write_text(removed_text)
            lef_changes.append((path.name, sorted(removed)))
    if {cell for _, cells in lef_changes for cell in cells} != banned:
        raise ValueError("some banned cells have no LEF macro")

    # CAPACITANCE
    setrc, setrc_changes = scale_setrc((source / SETRC).read_text())
    replace(platform / SETRC, setrc)
    rules, rules_changes = scale_rules((source / RULES).read_text())
    replace(platform / RULES, rules)
    tech_lefs = sorted((source / "lef").glob("asap7_tech_*.lef"))
    if not tech_lefs:
        raise ValueError("no technology LEF")
    for path in tech_lefs:
        if tech_lef_capacitance(path.read_text()):
            raise ValueError(f"{path.name} carries capacitance, which this update does not yet scale")

    # MANIFEST
    order = sorted(banned, key=lambda cell: (reasons[cell].split(",")[0].split(" ")[0], cell))
    (scratch / "banned_cells.txt").write_text(
        "# SLVT cells banned by the late kit update\n" + "".join(f"{cell}\n" for cell in order))
    report = [
        "Late kit update of the ASAP7 platform",
        f"source {source}",
        "",
        "BANNED CELLS",
        f"Rule: an {BANNED_FLAVOUR} cell (name ending {BANNED_SUFFIX}) whose Liberty function is a single",
        f"inversion with a drive of at most x{INVERTER_MAX_DRIVE:g} by name, or whose function is the",
        "complement of an OR of ANDs (AOI) or of an AND of ORs (OAI) over disjoint groups of inputs,",
        f"two or more groups with one of two inputs or more, and exactly {AOI_OAI_INPUTS} inputs in all.",
        "Each is set dont_use in every Liberty file that defines it, at every corner, and its MACRO",
        "is taken out of the cell LEF.",
        "",
    ]
    families = {}
    for cell in order:
        families.setdefault(reasons[cell].split(",")[0].split(" ")[0], []).append(cell)
    report += [f"{family}: {len(cells)}" for family, cells in families.items()]
    report += [f"total: {len(order)}", ""]
    report += [f"{cell:32s} {reasons[cell]}" for cell in order]
    report += ["", "Liberty files changed (dont_use : true):"]
    report += [f"  {name}: {len(cells)} cells" for name, cells in liberty_changes]
    report += ["LEF files changed (MACRO removed):"]
    report += [f"  {name}: {len(cells)} cells, kept in banned_{name} beside asap7/ to read the frozen layout"
               for name, cells in lef_changes]
    report += ["", "CAPACITANCE", "Factors: " + ", ".join(f"{layer} {factor:g}" for layer, factor in CAPACITANCE_SCALE.items()),
               f"Technology LEF: {', '.join(path.name for path in tech_lefs)} states no capacitance, so it is unchanged.",
               "", f"{SETRC} (-capacitance; resistance unchanged):"]
    report += [f"  {name:14s} x{factor:g}  {before} -> {after}" for name, factor, before, after in setrc_changes]
    report += ["", f"{RULES}: the coupling (second) and fringe or diagonal (third) column of each row",
               "of every OVER, UNDER, DIAGUNDER and OVER-UNDER table of Metal 1 to 7, by the factor of the",
               "wire's own layer (Metal N is MN). Distances, resistance and the RESOVER tables are unchanged.",
               "Metal 8 to 10 are unchanged."]
    per_layer = {}
    for section, *_ in rules_changes:
        per_layer[section.split()[1]] = per_layer.get(section.split()[1], 0) + 1
    report += [f"  Metal {layer}: {count} rows" for layer, count in sorted(per_layer.items(), key=lambda item: int(item[0]))]
    report += ["", "  table | distance | factor | coupling before -> after | fringe before -> after"]
    report += [f"  {section} | {distance} | x{factor:g} | {cc} -> {cc_after} | {fringe} -> {fringe_after}"
               for section, distance, factor, cc, cc_after, fringe, fringe_after in rules_changes]
    (scratch / "manifest.txt").write_text("\n".join(report) + "\n")

    shutil.rmtree(output, ignore_errors=True)
    scratch.rename(output)
    print(f"kit_update: {len(order)} banned cells, {len(setrc_changes)} setRC figures and "
          f"{len(rules_changes)} rule rows scaled; {output}/manifest.txt")


if __name__ == "__main__":
    main(sys.argv[1:])
