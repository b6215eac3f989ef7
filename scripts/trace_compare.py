#!/usr/bin/env python3
# ======================================================================
# trace_compare.py -- always-on state with and without the rail
# ======================================================================

import sys

PORTS = [
    ("in_ready", 1), ("out_valid", 1), ("out_data", 256), ("out_flow", 7), ("out_offset", 32),
    ("out_length", 16), ("out_last", 1), ("ev_valid", 1), ("ev_flow", 7), ("ev_code", 4),
    ("ev_offset", 32), ("apb_prdata", 32), ("apb_pready", 1), ("apb_pslverr", 1),
    ("sw_sleep_ack", 1), ("scan_out", 16),
]


def read_trace(path):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != len(PORTS) + 2 or not fields[0].isdigit():
                raise ValueError(f"{path}:{number}: cannot parse the line")
            for (name, width), value in zip(PORTS, fields[1:]):
                if len(value) != width:
                    raise ValueError(f"{path}:{number}: {name} has {len(value)} bits, expected {width}")
            lines.append(fields)
    return lines


def flop_names(path):
    names = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("flop "):
                _, index, name = line.split(maxsplit=2)
                names[int(index)] = name.strip()
    return names


def main():
    if len(sys.argv) != 4:
        print("usage: trace_compare.py REFERENCE TRACE POWER_REPORT")
        return 1
    try:
        reference = read_trace(sys.argv[1])
        trace = read_trace(sys.argv[2])
        names = flop_names(sys.argv[3])
    except (OSError, ValueError) as error:
        print(f"FAIL trace: {error}")
        return 1
    if not reference or not trace:
        print(f"FAIL trace: {len(trace)} traced cycles against {len(reference)} with the rail on")
        return 1

    flops = len(reference[0][-1])
    if len(names) != flops:
        print(f"FAIL trace: {flops} flops traced, {len(names)} named in {sys.argv[3]}")
        return 1

    differences = 0
    for expected, actual in zip(reference, trace):
        if expected == actual:
            continue
        differences += 1
        if differences > 3:
            continue
        if expected[0] != actual[0]:
            print(f"FAIL trace: cycle {actual[0]} traced against cycle {expected[0]}")
            return 1
        shown = []
        for (name, width), want, got in zip(PORTS, expected[1:], actual[1:]):
            for bit, (a, b) in enumerate(zip(want, got)):
                if a != b:
                    shown.append(f"{name}[{width - 1 - bit}] {b} (rail on {a})")
        for index, (a, b) in enumerate(zip(reversed(expected[-1]), reversed(actual[-1]))):
            if a != b:
                shown.append(f"{names[index]} {b} (rail on {a})")
        print(f"FAIL cycle {actual[0]}: {len(shown)} differences, " + ", ".join(shown[:4]))

    if len(reference) != len(trace):
        print(f"FAIL trace: {len(trace)} traced cycles against {len(reference)} with the rail on")
        return 1
    if differences:
        print(f"FAIL trace: {differences} of {len(trace)} cycles with the clamps closed differ from the run with the rail on")
        return 1
    print(f"PASS trace: {len(trace)} cycles with the clamps closed, {flops} always-on flops and every output "
          f"equal to the run with the rail on")
    return 0


if __name__ == "__main__":
    sys.exit(main())
