import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def stop(text):
    print(text)
    sys.exit(1)


def read_netlists(paths):
    ports = {}
    instances = {}
    empty_only = {}
    module = None
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*module\s+(\\\S+|\w+)", line)
            if match:
                module = match.group(1)
                ports[module] = []
                instances[module] = {}
                continue
            if module is None:
                continue

            match = re.match(r"\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", line)
            if match:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                for name in match.group(4).split(","):
                    ports[module].append((match.group(1), width, name.strip()))
                continue

            match = re.match(r"\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)", line)
            if match and match.group(1) not in KEYWORDS:
                cell = match.group(1)
                instances[module][cell] = instances[module].get(cell, 0) + 1
                empty = match.group(3).strip() == ");"
                empty_only[cell] = empty_only.get(cell, True) and empty
    return ports, instances, empty_only


def count_cells(module, prefix, ports, instances):
    total = 0
    for cell, count in instances.get(module, {}).items():
        if cell.startswith(prefix):
            total += count
        elif cell in ports:
            total += count * count_cells(cell, prefix, ports, instances)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    arguments = parser.parse_args()
    level = arguments.level

    defined = set()
    for path in arguments.models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    ports, instances, empty_only = read_netlists(arguments.netlists)

    if level not in ports:
        stop(f"no module {level} in the netlists")
    missing = sorted({cell for module in instances for cell in instances[module]
                      if cell not in ports and cell not in defined and not empty_only[cell]})
    if missing:
        stop(f"no netlist or model for {', '.join(missing)}")

    widths = {name: width for direction, width, name in ports[level]}
    for name in ("scan_mode", "scan_en", "scan_in", "scan_out", "core_clk"):
        if name not in widths:
            stop(f"{level} has no {name} port")
    chains = widths["scan_in"]
    if widths["scan_out"] != chains:
        stop(f"{level} has {chains} scan_in and {widths['scan_out']} scan_out bits")

    # the top shifts on scan_clk, while a lane receives scan_clk on its core_clk pin
    clock = "scan_clk" if "scan_clk" in widths else "core_clk"
    connections = [f".{clock}(clock)", ".scan_mode(1'b1)", ".scan_en(1'b1)",
                   ".scan_in(chain_in)", ".scan_out(chain_out)"]
    for direction, width, name in ports[level]:
        if direction == "input" and name not in (clock, "scan_mode", "scan_en", "scan_in"):
            connections.append(f".{name}('0)")

    # physical cells such as taps have no Liberty function and no pins, so an empty module stands in
    stubs = sorted(cell for cell in empty_only if empty_only[cell] and cell not in ports and cell not in defined)

    with open(arguments.output, "w") as file:
        file.write("module scan_shift_dut (\n")
        file.write("  input  logic clock,\n")
        file.write(f"  input  logic [{chains - 1}:0] chain_in,\n")
        file.write(f"  output logic [{chains - 1}:0] chain_out\n")
        file.write(");\n\n")
        file.write(f"  {level} u_level (\n    ")
        file.write(",\n    ".join(connections))
        file.write("\n  );\n\nendmodule\n")
        for cell in stubs:
            file.write(f"\nmodule {cell};\nendmodule\n")

    print(chains, count_cells(level, "SDF", ports, instances), count_cells(level, "DFF", ports, instances))


main()
