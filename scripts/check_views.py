#!/usr/bin/env python3
# ==============================================================================
# check_views.py: hand-off LEF and Liberty views read back
# ==============================================================================
"""Usage: check_views.py BLOCK.lef SLOW.lib FAST.lib

Each Liberty view must hold exactly the LEF's signal pins with their
directions, its supplies as pg_pins, and the same timing arcs as the other view, and every delay of the
fast view must lie below the slow view's at the same table point. A fast view
written with both corners loaded carries the slow delays, which hides hold
misses at the chip level.
"""

import re
import sys

DELAY_ARCS = {"rising_edge", "falling_edge", "combinational",
              "min_clock_tree_path", "max_clock_tree_path"}


def lef_pins(path, supplies=None):
    pins = {}
    name = None
    direction = None
    use = "SIGNAL"
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                name, direction, use = words[1], None, "SIGNAL"
            elif name and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif name and words[0] == "USE":
                use = words[1].rstrip(";")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if use not in ("POWER", "GROUND"):
                    pins[name] = direction
                elif supplies is not None:
                    supplies.add(name)
                name = None
    return pins


def liberty_view(path):
    """Pins with their directions, supply pins, and delay tables by arc."""
    pins = {}
    supplies = set()
    arcs = {}
    pin = None
    related = None
    timing_type = None
    table = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pg_pin\("([^"]+)"\)', text)
            if match:
                supplies.add(match.group(1))
                pin = None
                continue
            match = re.match(r'pin\("([^"]+)"\)', text)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"direction : (\w+);", text)
            if match and pin and pin not in pins:
                pins[pin] = match.group(1)
                continue
            if text.startswith("timing()"):
                related, timing_type = None, None
                continue
            match = re.match(r'related_pin : "([^"]+)";', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type : (\w+);", text)
            if match:
                timing_type = match.group(1)
                continue
            match = re.match(r"(cell_rise|cell_fall)\(", text)
            if match:
                table = match.group(1)
                continue
            match = re.match(r'values\("([^)]*)"\);', text)
            if match and table and timing_type in DELAY_ARCS:
                values = [float(value) for value in match.group(1).replace('"', "").split(",")]
                arcs[(pin, related, timing_type, table)] = values
                table = None
    return pins, supplies, arcs


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip())
        return 2
    lef, slow_path, fast_path = argv[1:]
    failures = []

    block_supplies = set()
    block_pins = lef_pins(lef, block_supplies)
    slow_pins, slow_supplies, slow_arcs = liberty_view(slow_path)
    fast_pins, fast_supplies, fast_arcs = liberty_view(fast_path)
    if not block_pins or not slow_pins or not fast_pins:
        failures.append(f"pins read: LEF {len(block_pins)}, slow {len(slow_pins)}, fast {len(fast_pins)}")
    if not slow_arcs or not fast_arcs:
        failures.append(f"delay arcs read: slow {len(slow_arcs)}, fast {len(fast_arcs)}")

    # Pins and directions
    for label, supplies in (("slow", slow_supplies), ("fast", fast_supplies)):
        if supplies != block_supplies:
            failures.append(f"{label} view's pg_pins {sorted(supplies)}, LEF supplies {sorted(block_supplies)}")
    for label, pins in (("slow", slow_pins), ("fast", fast_pins)):
        missing = sorted(set(block_pins) - set(pins))
        extra = sorted(set(pins) - set(block_pins))
        turned = sorted(name for name in set(pins) & set(block_pins) if pins[name] != block_pins[name])
        if missing or extra or turned:
            failures.append(f"{label} view against the LEF: {len(missing)} pins missing {missing[:3]}, "
                            f"{len(extra)} extra {extra[:3]}, {len(turned)} with another direction {turned[:3]}")

    # Arcs and delays
    only_slow = sorted(set(slow_arcs) - set(fast_arcs))
    only_fast = sorted(set(fast_arcs) - set(slow_arcs))
    if only_slow or only_fast:
        failures.append(f"arcs in one view only: slow {len(only_slow)} {only_slow[:2]}, fast {len(only_fast)} {only_fast[:2]}")
    not_faster = []
    ratios = []
    for arc in sorted(set(slow_arcs) & set(fast_arcs)):
        slow, fast = slow_arcs[arc], fast_arcs[arc]
        if len(slow) != len(fast):
            not_faster.append(arc)
            continue
        for slow_value, fast_value in zip(slow, fast):
            if fast_value >= slow_value:
                not_faster.append(arc)
                break
            ratios.append(fast_value / slow_value)
    if not_faster:
        failures.append(f"{len(not_faster)} delay tables not faster in the fast view, first {not_faster[0]}")

    print(f"check_views: {len(block_pins)} LEF signal pins, supplies {sorted(block_supplies)};"
          f" {len(slow_arcs)} delay tables in each view")
    if ratios:
        print(f"check_views: fast over slow delay {min(ratios):.2f} to {max(ratios):.2f}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS views")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
