#!/usr/bin/env python3
"""Copy a routed DEF for streaming, with one kind of wire end rewritten so that the GDS holds what the database holds.

The detailed router ends some paths with a point a few nm past the one before it and an extension of 0, as in
'VIA23 ( 372210 * ) ( 372213 * 0 )'. The database draws each segment with its own extensions, so the wire ends half a
width past 372210, at 372219. The DEF reader of KLayout draws the path as one line with the extensions of its first
and last points only, so the wire ends at 372213 and the GDS misses the last 6 nm (at the top, six such ends were
missing from the GDS at sign-off). Where the last point lies on the same track less than the smallest half width
(9 nm, on M2) from the one before, it is dropped, and the path ends at that point with the default extension, which
is what the database drew.

usage: def_wire_ends.py IN.def OUT.def
"""
import re
import sys

HALF_WIDTH_DBU = 9  # M2's half width at 1000 DBU a micron, the smallest of the routing layers

POINT = r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)"
# a point, then a point with an extension of 0 that ends the path
PATTERN = re.compile(r"(?P<before>\S+)\s+(?P<p1>" + POINT + r")(?P<gap>\s+)(?P<p2>\(\s*(\S+)\s+(\S+)\s+0\s*\))"
                     r"(?=\s*(?:;|\+|NEW\b))")
LAYER_START = re.compile(r"^(ROUTED|FIXED|COVER|NEW)$")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or units.group(1) != "1000":
        sys.exit(f"{sys.argv[1]}: expected UNITS DISTANCE MICRONS 1000")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"{sys.argv[1]}: no NETS section")
    nets = text[start:end]

    changed = 0

    def rewrite(match):
        nonlocal changed
        x1, y1, ext1 = match.group(3), match.group(4), match.group(5)
        x2, y2 = match.group(8), match.group(9)
        if ext1 is not None:
            return match.group(0)
        # the point before must not be the first of its path, or the path would keep a single point
        window = nets[max(0, match.start("p1") - 200):match.start("p1")].split()
        if len(window) >= 2 and LAYER_START.match(window[-2]):
            return match.group(0)
        # both the last segment and the one before run along the same axis
        if y1 == "*" and y2 == "*" and "*" not in (x1, x2):
            delta = abs(int(x2) - int(x1))
        elif x1 == "*" and x2 == "*" and "*" not in (y1, y2):
            delta = abs(int(y2) - int(y1))
        else:
            return match.group(0)
        if delta >= HALF_WIDTH_DBU:
            return match.group(0)
        changed += 1
        return match.group(0)[:match.start("gap") - match.start()]

    nets = PATTERN.sub(rewrite, nets)
    with open(sys.argv[2], "w") as out:
        out.write(text[:start] + nets + text[end:])
    print(f"def_wire_ends: {changed} path ends rewritten")


if __name__ == "__main__":
    main()
