#!/usr/bin/env python3
# ==============================================================================
# check_chip.py: port slacks of the models against sign-off
# ==============================================================================
"""Usage: check_chip.py VIEWS SIGNOFF WORK [--swap]

Times two normalizer models in a chip netlist (scripts/check_chip.tcl) at SS
and FF, with the port budgets of the limits file, and compares the slack of
every block port with the figure of the block's own sign-off run in SIGNOFF.
With --swap each corner gets the other corner's model, which must fail.
"""

import fnmatch
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LIMITS = os.path.join(ROOT, "signoff", "normalizer.limits.toml")
NETLIST = os.path.join(ROOT, "tests", "cases", "chip_two_ports.v")
CELLS = "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_{}_nldm_220122.lib.gz"
MODE = "func"
CORNERS = {"SS": "slow", "FF": "fast"}
INSTANCES = ("u_port0", "u_port1")

# Agreement between model and sign-off, ps. The model's setup, hold and
# clock-to-output figures are nominal, so 5% of the clock arrival at the port
# registers and of the longest port path (out_ready, 390 ps at SS and 258 ps
# at FF) is missing from them; 15 ps more cover the clock port's driver,
# which sees the model's pin as one lumped load, and the zero-slew edges at
# the model's pins.
TOLERANCE = {"SS": 51.0, "FF": 38.0}

# The model keeps only the latest clock-to-output delay of an output, so
# its hold slack is too large where the paths to one output differ in length.
HOLD_NOT_COMPARED = {"apb_pready": "paths from pready_q and from the reset synchronizer, 240 ps apart at SS"}


class CheckError(Exception):
    pass


def budgets():
    """Port patterns of the functional mode with budget (ps) and clock, and the clocks."""
    with open(LIMITS, "rb") as handle:
        limits = tomllib.load(handle)
    timing = limits.get("timing", {})
    clocks = {}
    for clock in timing.get("clock", []):
        if MODE in clock.get("modes", []):
            clocks[clock["name"]] = (clock["period_ns"] * 1000, [u * 1000 for u in clock["uncertainty_ns"]])
    ports = []
    for port in timing.get("port", []):
        if MODE not in port.get("modes", []):
            continue
        if port["input_ns"][1] != port["output_ns"][1]:
            raise CheckError(f"{port['name']}: input and output budgets differ, not handled")
        clock = "pclk" if port["name"].startswith("apb_") else "clk"
        ports.append((port["name"], port["input_ns"][1] * 1000, clock, port["driver"], port["load_ff"]))
    if not ports or set(clocks) != {"clk", "pclk"}:
        raise CheckError(f"limits: {len(ports)} port budgets and clocks {sorted(clocks)} in {LIMITS}")
    return ports, clocks


def signoff_figures(folder, corner, patterns):
    """Reference arrival (ps) by clock and the slack (ps) of each budget port by check."""
    path = os.path.join(folder, "timing", MODE, corner, "sta.tsv")
    if not os.path.exists(path):
        raise CheckError(f"no sign-off report {path}")
    ports = set()
    slacks = []
    arrivals = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports.add(fields[1])
            elif fields[0] == "slack":
                slacks.append(fields)
            elif fields[0] == "reference":
                arrivals[fields[1]] = float(fields[3]) * 1000
            elif fields[0] == "end":
                ended = True
    if not ended or not ports or not slacks:
        raise CheckError(f"{path}: incomplete ({len(ports)} ports, {len(slacks)} slacks)")

    def budgeted(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

    figures = {}
    for fields in slacks:
        side, role, on_port, slack, pin, start = fields[1:7]
        check = {"max": "setup", "min": "hold"}[side]
        if role in ("output setup", "output hold") and on_port == "1":
            name = pin
        elif role in ("setup", "hold") and start in ports:
            name = start
        else:
            continue
        if budgeted(name):
            value = float(slack) * 1000
            figures[(name, check)] = min(value, figures.get((name, check), value))
    return arrivals, figures


def chip_slacks(model, corner, work, ports, clocks, arrivals):
    """Runs the chip-level timing and returns {(instance, pin, check): slack}."""
    for path in (model, NETLIST):
        if not os.path.exists(path):
            raise CheckError(f"missing {path}")
    drivers = {port[3] for port in ports}
    loads = {port[4] for port in ports}
    if len(drivers) != 1 or len(loads) != 1:
        raise CheckError(f"one driver and load expected, limits give {drivers} and {loads}")
    slacks_path = os.path.join(work, f"chip_{corner}.txt")
    log_path = os.path.join(work, f"chip_{corner}.log")
    if os.path.exists(slacks_path):
        os.remove(slacks_path)
    environment = dict(os.environ,
                       CHIP_CELLS=CELLS.format(corner),
                       CHIP_MODEL=model,
                       CHIP_NETLIST=NETLIST,
                       CHIP_CLOCKS=" ".join(f"{name} {clocks[name][0]:g} {arrivals[name]:.2f}" for name in ("clk", "pclk")),
                       CHIP_SETUP_UNCERTAINTY=f"{clocks['clk'][1][1]:g}",
                       CHIP_HOLD_UNCERTAINTY=f"{clocks['clk'][1][0]:g}",
                       CHIP_DRIVER=drivers.pop(),
                       CHIP_LOAD=f"{loads.pop():g}",
                       CHIP_BUDGETS=" ".join(f"{name} {budget:g} {clock}" for name, budget, clock, _, _ in ports),
                       CHIP_SLACKS=slacks_path)
    with open(log_path, "w") as log:
        try:
            run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "check_chip.tcl")],
                                 env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=900)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{corner}: sta timed out, see {log_path}")
    with open(log_path) as log:
        text = log.read()
    if run.returncode != 0 or "check_chip: slacks written" not in text or re.search(r"^Error", text, re.M):
        raise CheckError(f"{corner}: sta failed (exit {run.returncode}), see {log_path}")
    slacks = {}
    with open(slacks_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4:
                raise CheckError(f"{slacks_path}: unparsed line {line.strip()!r}")
            slacks[(words[0], words[1], words[2])] = float(words[3])
    return slacks


def group(name):
    return re.sub(r"\[\d+\]$", "", name)


def compare(corner, model, figures, slacks, patterns):
    """Failures, and rows of the summary table by port group and check."""
    failures = []
    tolerance = TOLERANCE[corner]
    names = {pin for (_, pin, _) in slacks if any(fnmatch.fnmatchcase(pin, p) for p in patterns)}
    if not names:
        failures.append(f"{corner}: no budgeted port timed at chip level")
    rows = {}
    for name in sorted(names):
        for check in ("setup", "hold"):
            found = [slacks.get((instance, name, check)) for instance in INSTANCES]
            if None in found:
                failures.append(f"{corner}: {name} {check} not timed on every instance")
                continue
            if max(found) - min(found) > 0.01:
                failures.append(f"{corner}: {name} {check} differs between instances {found}")
            row = rows.setdefault((group(name), check), {"ports": 0, "compared": 0, "chip": None,
                                                          "signoff": None, "low": None, "high": None})
            row["ports"] += 1
            row["chip"] = min(found[0], row["chip"] if row["chip"] is not None else found[0])
            if (name, check) not in figures or (check == "hold" and name in HOLD_NOT_COMPARED):
                continue
            reference = figures[(name, check)]
            difference = found[0] - reference
            row["compared"] += 1
            row["signoff"] = min(reference, row["signoff"] if row["signoff"] is not None else reference)
            row["low"] = min(difference, row["low"] if row["low"] is not None else difference)
            row["high"] = max(difference, row["high"] if row["high"] is not None else difference)
            if abs(difference) > tolerance:
                failures.append(f"{corner}: {name} {check} {found[0]:.1f} ps with the model, "
                                f"{reference:.1f} ps at sign-off, {difference:+.1f} ps apart (tolerance {tolerance:g})")
    for name, reason in HOLD_NOT_COMPARED.items():
        if (name, "hold") in figures:
            print(f"check_chip: {corner} {name} hold not compared ({reason}): "
                  f"{slacks.get((INSTANCES[0], name, 'hold'), float('nan')):.1f} ps with the model, "
                  f"{figures[(name, 'hold')]:.1f} ps at sign-off")
    missing = sorted(key for key in figures if key[0] not in names)
    for name, check in missing:
        failures.append(f"{corner}: {name} {check} has a sign-off figure but no chip-level path")
    compared = sum(row["compared"] for row in rows.values())
    if not compared:
        failures.append(f"{corner}: no port compared")
    print(f"check_chip: {corner} with {os.path.basename(model)}, {len(names)} ports, "
          f"{compared} slacks compared, tolerance {tolerance:g} ps")
    print(f"  {'ports':<12} {'check':<6} {'compared':>8} {'sign-off':>9} {'chip':>9} {'difference':>17}")
    for (name, check), row in sorted(rows.items()):
        signoff = f"{row['signoff']:9.1f}" if row["signoff"] is not None else f"{'-':>9}"
        spread = f"{row['low']:+7.1f} to {row['high']:+6.1f}" if row["low"] is not None else f"{'-':>17}"
        print(f"  {name:<12} {check:<6} {row['compared']:>4}/{row['ports']:<3} {signoff} {row['chip']:9.1f} {spread}")
    return failures


def main(argv):
    arguments = [word for word in argv[1:] if not word.startswith("--")]
    if len(arguments) != 3 or set(argv[1:]) - set(arguments) - {"--swap"}:
        print(__doc__.strip())
        return 2
    views, signoff, work = arguments
    swap = "--swap" in argv
    os.makedirs(work, exist_ok=True)
    failures = []
    try:
        ports, clocks = budgets()
        patterns = [port[0] for port in ports]
        for corner, view in CORNERS.items():
            if swap:
                view = CORNERS["FF" if corner == "SS" else "SS"]
            model = os.path.join(views, f"normalizer_{view}.lib")
            arrivals, figures = signoff_figures(signoff, corner, patterns)
            if set(arrivals) != {"clk", "pclk"}:
                raise CheckError(f"{corner}: reference arrivals {sorted(arrivals)} in the sign-off report")
            print(f"check_chip: {corner} outside registers at clk + {arrivals['clk']:.1f} ps, "
                  f"pclk + {arrivals['pclk']:.1f} ps")
            slacks = chip_slacks(model, corner, work, ports, clocks, arrivals)
            failures += compare(corner, model, figures, slacks, patterns)
    except (CheckError, OSError, ValueError, KeyError) as error:
        failures.append(f"cannot run: {error}")
    if failures:
        print(f"check_chip: {len(failures)} failures")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL ... and {len(failures) - 20} more")
    if failures:
        return 1
    print("PASS chip-level port slacks agree with sign-off at SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
