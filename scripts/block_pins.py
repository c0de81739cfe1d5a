#!/usr/bin/env python3
"""usage: block_pins.py SETUP.tsv HOLD.tsv [SETUP_PS HOLD_PS]

Reads the partition pins of the top with their setup slack (slow corner) and
hold slack (fast corner), counts them by class and direction, and lists the
functional pins whose slack is under the given bounds (30 and 10 ps unless
given). Fails on a missing pin or a slack that is not a number.
"""
import collections
import csv
import sys


def load(path, column):
    with open(path) as stream:
        rows = {row["pin"]: row for row in csv.DictReader(stream, delimiter="\t")}
    for pin, row in rows.items():
        try:
            row[column] = float(row[column])
        except (KeyError, ValueError):
            sys.exit(f"block_pins: {path}: no {column} for {pin}")
    return rows


def main(argv):
    if len(argv) not in (2, 4):
        sys.exit(__doc__)
    setup_rows = load(argv[0], "slack_max")
    hold_rows = load(argv[1], "slack_min")
    if setup_rows.keys() != hold_rows.keys() or not setup_rows:
        sys.exit("block_pins: the two reports list different pins, or none")
    setup_bound, hold_bound = (float(argv[2]), float(argv[3])) if len(argv) == 4 else (30.0, 10.0)

    counts = collections.Counter()
    worst = {}
    tight = []
    for pin, row in setup_rows.items():
        key = (row["class"], row["direction"])
        setup = row["slack_max"]
        hold = hold_rows[pin]["slack_min"]
        counts[key] += 1
        low_setup, low_hold = worst.get(key, (setup, hold))
        worst[key] = (min(low_setup, setup), min(low_hold, hold))
        if row["class"] == "function" and (setup < setup_bound or hold < hold_bound):
            tight.append((setup, hold, pin, row["net"], row["length_um"]))

    print("class     direction  pins  worst setup (ps)  worst hold (ps)")
    for key in sorted(counts):
        print(f"{key[0]:9} {key[1]:9} {counts[key]:5}  {worst[key][0]:16.1f}  {worst[key][1]:15.1f}")
    print(f"functional pins under {setup_bound:g} ps setup or {hold_bound:g} ps hold: {len(tight)}")
    for setup, hold, pin, net, length in sorted(tight):
        print(f"  {pin} net {net} {length} um setup {setup:.1f} hold {hold:.1f}")


if __name__ == "__main__":
    main(sys.argv[1:])
