import argparse
import re
import sys

from lef_pins import LefError, read_macro

parser = argparse.ArgumentParser(description="netlist ports against the LEF pins")
parser.add_argument("level")
parser.add_argument("netlist")
parser.add_argument("lef")
arguments = parser.parse_args()

failures = []


def report(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def listed(names):
    return ": " + ", ".join(names[:5]) + (" ..." if len(names) > 5 else "") if names else ""


# netlist ports, one entry a bit
with open(arguments.netlist) as stream:
    text = stream.read()
module = re.search(r"^module\s+" + re.escape(arguments.level) + r"\b(.*?)^endmodule", text, re.M | re.S)
report(module is not None, f"module {arguments.level} in the netlist")
if module is None:
    sys.exit(1)
ports = {}
for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                             module.group(1), re.M):
    for name in (name.strip() for name in names.split(",")):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
report(len(ports) > 0, f"{len(ports)} port bits in the netlist")

try:
    pins = read_macro(arguments.lef, arguments.level)["pins"]
except (LefError, OSError) as error:
    report(False, f"LEF: {error}")
    sys.exit(1)

# the netlist has no supply ports, so the LEF's supply pins are checked apart
supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
signals = {name: pin for name, pin in pins.items() if name not in supplies}
uses = sorted(pin["use"] for pin in supplies.values())
names = ", ".join(f"{name} {pin['use'].lower()}" for name, pin in sorted(supplies.items()))
report("POWER" in uses and "GROUND" in uses, f"LEF supply pins {names}")
report(all(pin["shapes"] for pin in supplies.values()), "every supply pin has shapes")

missing = sorted(set(ports) - set(signals))
extra = sorted(set(signals) - set(ports))
report(not missing, f"{len(missing)} netlist ports without a LEF pin{listed(missing)}")
report(not extra, f"{len(extra)} LEF signal pins without a netlist port{listed(extra)}")
turned = sorted(f"{name} {ports[name].lower()} / {signals[name]['direction'].lower()}"
                for name in set(ports) & set(signals) if ports[name] != signals[name]["direction"])
report(not turned, f"{len(turned)} ports with another direction in the LEF{listed(turned)}")

print(f"PORTS {'FAIL' if failures else 'PASS'} {arguments.level}")
sys.exit(1 if failures else 0)
