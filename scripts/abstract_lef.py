#!/usr/bin/env python3
"""Give the block's abstract its supply taps.

usage: abstract_lef.py ABSTRACT.lef SIGNOFF.toml OUT.lef

The abstract from the layout holds every TopMetal1 strap as a supply pin. The
chip connects only at the six taps per rail of the sign-off configuration's
[power] sources, so each rail's pin becomes those taps, one strap width square
on the strap that each lands on, and the TopMetal1 obstruction leaves them open.
"""
import re
import sys
import tomllib


def fail(message):
    sys.exit(f"abstract_lef: FAIL, {message}")


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rect_line(indent, box):
    return f"{indent}RECT  {' '.join(number(value) for value in box)} ;\n"


def cut_out(outline, holes):
    left, bottom, right, top = outline
    edges = sorted({bottom, top} | {hole[1] for hole in holes} | {hole[3] for hole in holes})
    rects = []
    for low, high in zip(edges, edges[1:]):
        cursor = left
        for start, end in sorted((hole[0], hole[2]) for hole in holes if hole[1] < high and hole[3] > low):
            if start > cursor:
                rects.append((cursor, low, start, high))
            cursor = max(cursor, end)
        if cursor < right:
            rects.append((cursor, low, right, high))
    return rects


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: abstract_lef.py ABSTRACT.lef SIGNOFF.toml OUT.lef")
    source, config, target = sys.argv[1:]
    text = open(source).read()
    with open(config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {source}")
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

    # taps on the straps of their own rail
    taps = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = re.search(rf"^  PIN {net}\n.*?^  END {net}\n", text, re.M | re.S)
        if not pin:
            fail(f"no pin {net} in {source}")
        straps = [tuple(float(value) for value in box.split())
                  for box in re.findall(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", pin.group(0))]
        if "LAYER TopMetal1" not in pin.group(0) or not straps:
            fail(f"{net} has no TopMetal1 straps in {source}")
        squares = []
        for layer, x, y in sources.get(net, []):
            if layer != "TopMetal1":
                fail(f"{net} tap at ({x}, {y}) is on {layer}, not TopMetal1")
            under = [box for box in straps if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if len(under) != 1:
                fail(f"{net} tap at ({x}, {y}) lands on {len(under)} straps")
            half = (under[0][2] - under[0][0]) / 2
            squares.append((under[0][0], y - half, under[0][2], y + half))
        if len(squares) != 6:
            fail(f"{net} has {len(squares)} taps, 6 expected")
        taps += squares
        body = [f"  PIN {net}\n", "    DIRECTION INOUT ;\n", f"    USE {use} ;\n", "    PORT\n",
                "      LAYER TopMetal1 ;\n"]
        body += [rect_line("        ", square) for square in squares]
        body += ["    END\n", f"  END {net}\n"]
        text = text[:pin.start()] + "".join(body) + text[pin.end():]

    # obstruction on every layer from Metal1 up, open over the taps on TopMetal1
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obstruction:
        fail(f"no obstruction in {source}")
    layers = re.findall(r"LAYER (\S+) ;", obstruction.group(1))
    expected = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    if layers != expected:
        fail(f"obstructions on {' '.join(layers)}, expected {' '.join(expected)}")
    body = ["  OBS\n"]
    for layer in expected:
        body.append(f"    LAYER {layer} ;\n")
        shapes = cut_out(outline, taps) if layer == "TopMetal1" else [outline]
        body += [rect_line("     ", shape) for shape in shapes]
    body.append("  END\n")
    text = text[:obstruction.start()] + "".join(body) + text[obstruction.end():]

    with open(target, "w") as handle:
        handle.write(text)
    print(f"abstract_lef: {target} with 6 taps per rail and obstructions on {len(expected)} layers")


if __name__ == "__main__":
    main()
