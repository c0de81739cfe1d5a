import re
import sys

# SPLICE
# The final layout is A0's, net for net, but for the nets that the patch
# touched: their pins come from the patched layout and their new wiring from
# the scratch routing. A net that gained pins keeps its A0 wiring whole and
# adds the new wiring after it.
start_def, patched_def, scratch_def, touched_file, final_def = sys.argv[1:6]
released_file = scratch_def + ".released"


def net_entries(path):
    text = open(path).read()
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS", begin)
    body = text[text.index("\n", begin + 1) + 1:end + 1]
    entries = {}
    order = []
    for entry in re.split(r"(?m)^(?=    - )", body):
        if entry.strip():
            name = re.match(r"    - (\S+)", entry).group(1).replace("\\", "")
            entries[name] = entry
            order.append(name)
    return text, begin, end, entries, order


def routing(entry):
    match = re.search(r"\+ ROUTED (.*);\s*$", entry, re.S)
    return match.group(1).rstrip() if match else ""


start_text, begin, end, start_entries, start_order = net_entries(start_def)
_, _, _, patched_entries, patched_order = net_entries(patched_def)
_, _, _, scratch_entries, _ = net_entries(scratch_def)

# A held net that the router had to move is taken whole from the scratch
# routing, as a net that lost pins is.
kinds = {}
for line in open(touched_file):
    words = line.split()
    kinds[words[1]] = words[0]
for line in open(released_file):
    words = line.split()
    kinds[words[1]] = "lose"

out = []
for name in patched_order:
    kind = kinds.get(name)
    if kind is None:
        out.append(start_entries[name])
        continue
    entry = patched_entries[name]
    head = entry[:entry.index("+")]
    use = re.search(r"\+ USE (\S+)", entry).group(1)
    old = routing(start_entries[name]) if kind == "gain" else ""
    added = routing(scratch_entries.get(name, ""))
    if kind == "gain" and not added:
        sys.exit(f"splice: no new wiring for {name}")
    if kind == "new" and not added:
        sys.exit(f"splice: new net {name} is not routed")
    pieces = [piece for piece in (old, added) if piece]
    wiring = "\n      NEW ".join(pieces)
    if wiring:
        out.append(f"{head}+ USE {use}\n      + ROUTED {wiring} ;\n")
    else:
        out.append(f"{head}+ USE {use} ;\n")

with open(final_def, "w") as stream:
    stream.write(start_text[:begin + 1])
    stream.write(f"NETS {len(patched_order)} ;\n")
    stream.write("".join(out))
    stream.write(start_text[end + 1:])
released = sum(1 for line in open(released_file) if line.strip())
print(f"splice: {sum(1 for kind in kinds.values() if kind != 'new') - released} nets rewired, "
      f"{released} routed again to clear a new wire, {sum(1 for kind in kinds.values() if kind == 'new')} new")
