#!/usr/bin/env python3
"""Write the top's supply feed points into the [power] table of signoff/ilkn_tx.toml.

Each rail has a bump every 50 um in both directions, VSS offset from VDD by 25 um in both. A bump's
16 um pad lands on every M9 strap of its rail beneath it, so the feed points lie on those straps'
centre lines every 2 um across the pad. The strap positions follow the M9 stripe in flow/ilkn_tx/grid.tcl
and the core margin in flow/ilkn_tx/floorplan.tcl.
"""
import re
import sys

PAD = 16.0
STEP = 2.0
BUMP_PITCH = 50.0
FIRST = {"VDD": (18.66, 25.0), "VSS": (43.66, 50.0)}
COLUMNS = 8
ROWS = 4
DIE = (416.232, 217.62)


def stripe(grid_text, layer):
    pattern = r"add_pdn_stripe -grid top -layer %s -width (\S+) -spacing (\S+) -pitch (\S+) -offset (\S+)" % layer
    match = re.search(pattern, grid_text)
    if not match:
        sys.exit("no %s stripe in the top grid" % layer)
    return [float(value) for value in match.groups()]


def main():
    grid_text = open("flow/ilkn_tx/grid.tcl").read()
    floorplan_text = open("flow/ilkn_tx/floorplan.tcl").read()
    margin = float(re.search(r"set margin (\S+)", floorplan_text).group(1))
    width, spacing, pitch, offset = stripe(grid_text, "M9")
    # pdngen puts VSS first in each pair
    centres = {"VSS": margin + offset, "VDD": margin + offset + width + spacing}
    lines = []
    for net in ("VDD", "VSS"):
        points = []
        x0, y0 = FIRST[net]
        for row in range(ROWS):
            for column in range(COLUMNS):
                bump_x = x0 + BUMP_PITCH * column
                bump_y = y0 + BUMP_PITCH * row
                strap = centres[net] + pitch * round((bump_x - PAD / 2 - centres[net]) / pitch)
                while strap <= bump_x + PAD / 2 - width / 2:
                    if strap >= bump_x - PAD / 2 + width / 2:
                        y = bump_y - PAD / 2 + STEP / 2
                        while y < bump_y + PAD / 2:
                            if 0 < strap < DIE[0] and 0 < y < DIE[1]:
                                points.append('["M9", %.3f, %.3f]' % (strap, y))
                            y += STEP
                    strap += pitch
        if not points:
            sys.exit("no feed point for %s" % net)
        lines.append("sources.%s = [" % net)
        for start in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[start:start + 4]) + ",")
        lines.append("]")
    block = "\n".join(lines) + "\n"

    path = "signoff/ilkn_tx.toml"
    text = open(path).read()
    begin = "# feed points, written by flow/ilkn_tx/bumps.py\n"
    end = "# end of feed points\n"
    if begin not in text or end not in text:
        sys.exit("%s has no feed point block" % path)
    head, rest = text.split(begin, 1)
    _, tail = rest.split(end, 1)
    open(path, "w").write(head + begin + block + end + tail)


if __name__ == "__main__":
    main()
