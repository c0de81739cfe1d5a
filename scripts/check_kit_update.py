#!/usr/bin/env python3
"""usage: check_kit_update.py SOURCE KIT

SOURCE is the installed platform. KIT holds the updated asap7/, banned_cells.txt and manifest.txt.
"""

import gzip
import math
import re
import sys
from pathlib import Path

CAPACITANCE_SCALE = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.10, "M5": 1.10, "M6": 1.06, "M7": 1.06}
WIRE_RC_SCALE = 1.10
TOLERANCE = 1e-5  # relative, for figures written with six digits or more
SHOWN = 12

failures = []


def fail(message):
    failures.append(message)


def read_text(path):
    opener = gzip.open if path.name.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def close(value, expected):
    return math.isclose(value, expected, rel_tol=TOLERANCE, abs_tol=1e-30)


# FILES
def check_files(source, copy, kit):
    for name in ("banned_cells.txt", "manifest.txt"):
        if not (kit / name).is_file():
            fail(f"missing {kit / name}")
    if not copy.is_dir():
        fail(f"missing {copy}")
        return False
    if copy.resolve() == source.resolve():
        fail(f"{copy} is the installed platform itself")
    missing = [str(path.relative_to(source)) for path in sorted(source.rglob("*"))
               if path.is_file() and not (copy / path.relative_to(source)).is_file()]
    for name in missing[:SHOWN]:
        fail(f"missing {copy / name}")
    if len(missing) > SHOWN:
        fail(f"{len(missing) - SHOWN} more files missing")
    return True


# BANNED CELLS
def input_pins(cell_text):
    pins = re.findall(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=^\s*pin\s*\(|\Z)", cell_text, re.M | re.S)
    return [name for name, body in pins if re.search(r"^\s*direction\s*:\s*input\s*;", body, re.M)]


def cell_groups(text):
    """{cell: text of its group} by a plain split at each cell statement."""
    parts = re.split(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text, flags=re.M)
    return dict(zip(parts[1::2], parts[2::2]))


def drive(name):
    found = re.match(r".*?x(\d*)(?:p(\d+))?_ASAP7_75t_SL$", name)
    return float(found[1] or 0) + (float("0." + found[2]) if found[2] else 0.0)


def expected_bans(source):
    """The ban derived by name and pin count, apart from the update's own reading of the functions."""
    expected = set()
    for path in sorted((source / "lib/NLDM").glob("asap7sc7p5t_*_SLVT_*_nldm_2*.lib*")):
        for cell, body in cell_groups(read_text(path)).items():
            pins = input_pins(body)
            if re.fullmatch(r"INVx\w+_ASAP7_75t_SL", cell) and len(pins) == 1 and drive(cell) <= 1.0:
                expected.add(cell)
            if re.fullmatch(r"(AOI|OAI)\d+x\w+_ASAP7_75t_SL", cell) and len(pins) == 4:
                expected.add(cell)
    return expected


def check_bans(source, copy, kit):
    listed = set()
    if (kit / "banned_cells.txt").is_file():
        listed = {line.strip() for line in (kit / "banned_cells.txt").read_text().splitlines()
                  if line.strip() and not line.startswith("#")}
    expected = expected_bans(source)
    if not expected:
        fail("no SLVT cell of the installed platform meets the ban: its Liberty could not be read")
    for cell in sorted(expected - listed):
        fail(f"{cell} meets the ban but banned_cells.txt does not list it")
    for cell in sorted(listed - expected):
        fail(f"banned_cells.txt lists {cell}, which does not meet the ban")
    banned = expected | listed

    # Liberty at every corner
    libraries = sorted((copy / "lib/NLDM").glob("*.lib*")) if (copy / "lib/NLDM").is_dir() else []
    if not libraries:
        fail(f"no Liberty in {copy / 'lib/NLDM'}")
    corners_seen = {}
    for path in libraries:
        text = read_text(path)
        groups = cell_groups(text)
        for cell in banned & groups.keys():
            corner = re.search(r"_(SS|TT|FF)_", path.name)
            corners_seen.setdefault(cell, set()).add(corner[1] if corner else path.name)
            if not re.search(r"^\s*dont_use\s*:\s*true\s*;", groups[cell].split("pin (", 1)[0], re.M):
                fail(f"{cell} is still usable in {path.name}")
        original = source / "lib/NLDM" / path.name
        if original.is_file() and path.resolve() != original.resolve():
            stripped = re.sub(r"(?m)^\s*dont_use\s*:\s*true\s*;\n", "", text)
            if stripped != read_text(original):
                fail(f"{path.name} differs from the installed file by more than dont_use lines")
    for cell in sorted(banned):
        if corners_seen.get(cell, set()) != {"SS", "TT", "FF"}:
            fail(f"{cell} is defined at {sorted(corners_seen.get(cell, []))} only, not SS, TT and FF")

    # LEF views
    lefs = sorted((copy / "lef").glob("*.lef")) if (copy / "lef").is_dir() else []
    if not lefs:
        fail(f"no LEF in {copy / 'lef'}")
    for path in lefs:
        text = path.read_text()
        for cell in sorted(banned & set(re.findall(r"(?m)^MACRO\s+(\S+)", text))):
            fail(f"{cell} is still usable in {path.name}")
        original = source / "lef" / path.name
        if original.is_file() and path.resolve() != original.resolve():
            expected_text = re.sub(r"(?ms)^MACRO[ \t]+(\S+)[ \t]*\n.*?^END[ \t]+\1[ \t]*\n",
                                   lambda block: "" if block[1] in banned else block[0], original.read_text())
            if text != expected_text:
                fail(f"{path.name} differs from the installed file by more than the banned macros")
    return banned


# CAPACITANCE
def setrc_figures(text):
    figures = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        layer = re.search(r"set_layer_rc\s.*-(layer|via)\s+(\S+)", line)
        wire = re.search(r"set_wire_rc\s.*-(signal|clock)\b", line)
        name = layer and layer[2] or wire and f"wire_rc -{wire[1]}"
        if not name:
            if line.strip():
                figures.setdefault("other", []).append(line.strip())
            continue
        for key in ("resistance", "capacitance"):
            found = re.search(rf"-{key}\s+(\S+)", line)
            figures[(name, key)] = float(found[1]) if found else None
    return figures


def check_setrc(source, copy):
    path = copy / "setRC.tcl"
    if not path.is_file():
        return fail(f"missing {path}")
    before, after = setrc_figures((source / "setRC.tcl").read_text()), setrc_figures(path.read_text())
    if before.get("other") != after.get("other") or before.keys() != after.keys():
        fail("setRC.tcl sets other layers or commands than the installed one")
    for layer in CAPACITANCE_SCALE:
        if (layer, "capacitance") not in before or before[(layer, "capacitance")] is None:
            fail(f"setRC.tcl gives {layer} no capacitance")
    for key in sorted(set(before) & set(after) - {"other"}):
        name, kind = key
        factor = 1.0
        if kind == "capacitance":
            factor = WIRE_RC_SCALE if name.startswith("wire_rc") else CAPACITANCE_SCALE.get(name, 1.0)
        if before[key] is None or after[key] is None:
            if before[key] != after[key]:
                fail(f"setRC.tcl {name} {kind} was {before[key]}, is {after[key]}")
        elif not close(after[key], before[key] * factor):
            fail(f"setRC.tcl {name} {kind} is not scaled by {factor:g}: {before[key]:g} -> {after[key]:g}")


def check_rules(source, copy):
    path = copy / "rcx_patterns.rules"
    if not path.is_file():
        return fail(f"missing {path}")
    before, after = (source / "rcx_patterns.rules").read_text().splitlines(), path.read_text().splitlines()
    if len(before) != len(after):
        return fail(f"rcx_patterns.rules has {len(after)} lines, the installed one {len(before)}")
    wrong, checked, layer, kind, in_table = [], 0, None, None, False
    for number, (old, new) in enumerate(zip(before, after), 1):
        header = re.match(r"Metal\s+(\d+)\s+(\w+)", old.strip())
        if header:
            layer, kind = int(header[1]), header[2]
        if old.startswith("DIST count"):
            in_table = True
        elif old.startswith("END DIST"):
            in_table = False
        elif in_table:
            old_fields, new_fields = old.split(), new.split()
            if len(old_fields) != 4 or len(new_fields) != 4:
                fail(f"rcx_patterns.rules line {number} is not a row of four figures")
                continue
            old_values, new_values = [float(field) for field in old_fields], [float(field) for field in new_fields]
            factor = 1.0 if kind == "RESOVER" else CAPACITANCE_SCALE.get(f"M{layer}", 1.0)
            factors = (1.0, factor, factor, 1.0)
            if not all(close(new_value, old_value * scale) for old_value, new_value, scale in zip(old_values, new_values, factors)):
                wrong.append(f"rcx_patterns.rules line {number} (Metal {layer} {kind}) is not scaled by {factor:g} in "
                             f"coupling and fringe alone: {old.strip()} -> {new.strip()}")
            checked += 1
            continue
        if old.split() != new.split():
            fail(f"rcx_patterns.rules line {number} changed outside a table: {new.strip()}")
    for message in wrong[:SHOWN]:
        fail(message)
    if len(wrong) > SHOWN:
        fail(f"{len(wrong) - SHOWN} more rows of rcx_patterns.rules are not scaled")
    if not checked:
        fail("rcx_patterns.rules holds no table")


def check_tech_lef(copy):
    lefs = sorted((copy / "lef").glob("asap7_tech_*.lef"))
    if not lefs:
        fail("no technology LEF in the copy")
    for path in lefs:
        if re.search(r"^\s*(CAPACITANCE|EDGECAPACITANCE)\b", path.read_text(), re.M):
            fail(f"{path.name} carries capacitance, which this check does not judge")


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    source, kit = Path(argv[0]), Path(argv[1])
    copy = kit / "asap7"
    if not (source / "setRC.tcl").is_file():
        sys.exit(f"kit-update-check: {source} is not the installed ASAP7 platform")
    if check_files(source, copy, kit):
        banned = check_bans(source, copy, kit)
        check_setrc(source, copy)
        check_rules(source, copy)
        check_tech_lef(copy)
    for message in failures:
        print(f"kit-update-check: {message}")
    if failures:
        print(f"kit-update-check: FAIL, {len(failures)} findings")
        return 1
    print(f"kit-update-check: pass, {len(banned)} banned cells unusable at SS, TT and FF, capacitance scaled")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
