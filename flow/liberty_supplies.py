#!/usr/bin/env python3
# ==============================================================================
# liberty_supplies.py: supply pins of a timing model as pg_pins
# ==============================================================================
"""Usage: liberty_supplies.py MODEL.lib

write_timing_model declares the block's supply ports as signal inputs. The
model is rewritten in place with each of them as a pg_pin, and a voltage_map
at the library's nominal voltage (0 for VSS).
"""

import re
import sys

SUPPLIES = {"VDD": "primary_power", "VDD_SW": "primary_power", "VSS": "primary_ground"}


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip())
        return 2
    path = argv[1]
    text = open(path).read()

    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+);", text)
    if not voltage:
        print(f"liberty_supplies: no nom_voltage in {path}")
        return 1
    maps = "".join(f"  voltage_map ({name}, {0 if kind == 'primary_ground' else voltage.group(1)});\n"
                   for name, kind in SUPPLIES.items())
    text = text.replace(voltage.group(0), voltage.group(0) + "\n" + maps.rstrip("\n"), 1)

    for name, kind in SUPPLIES.items():
        pattern = re.compile(r'pin\("' + name + r'"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}')
        found = pattern.findall(text)
        if len(found) != 1:
            print(f"liberty_supplies: {len(found)} signal pins {name} in {path}, expected 1")
            return 1
        text = pattern.sub(f'pg_pin("{name}") {{\n      voltage_name : {name};\n      pg_type : {kind};\n    }}', text)

    open(path, "w").write(text)
    print(f"liberty_supplies: {', '.join(SUPPLIES)} as pg_pins at {voltage.group(1)} V in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
