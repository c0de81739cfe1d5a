import re
import sys

# Exit 0 when the router's report holds no violation. Otherwise print, for
# the next attempt, the joining pin of each gaining net that a violation
# names, to be avoided, and each held net that a violation names, to be
# routed again, and exit 1.
report, anchors, touched = sys.argv[1:4]
patched = set()
for line in open(touched):
    patched.add(line.split()[1])
joined = {}
for line in open(anchors):
    net, pin = line.split()
    joined[net] = pin
text = open(report).read()
violations = text.count("violation type:")
if violations == 0:
    sys.exit(0)
named = set()
for sources in re.findall(r"srcs:(.*)", text):
    named.update(re.findall(r"net:(\S+)", sources))
for net in sorted(named & set(joined)):
    print("anchor", net, joined[net])
for net in sorted(named - patched):
    print("release", net)
print(f"avoid: {violations} violations", file=sys.stderr)
sys.exit(1)
