#!/usr/bin/env python3
# Bump feed points for IR drop

import argparse
import re
import sys


def progress(text):
    print(f"power_sources: {text}", file=sys.stderr)


def fail(text):
    progress(f"FAIL {text}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    area = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)[1]
    outline = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(outline) == 2:
        (left, bottom), (right, top) = outline
        outline = [(left, bottom), (right, bottom), (right, top), (left, top)]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no SPECIALNETS")
    straps = []
    for net in re.split(r"^\s*- ", section[1], flags=re.M)[1:]:
        name = net.split()[0]
        use = re.search(r"\+ USE (\w+)", net)
        if not use or use[1] not in ("POWER", "GROUND"):
            continue
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE ((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)", net):
            corners = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)
            if len(corners) != 2:
                continue
            (x1, y1), (x2, y2) = corners
            x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
            x1, y1, x2, y2 = (int(value) / units for value in (x1, y1, x2, y2))
            half = int(width) / units / 2
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            straps.append((name, use[1], layer, box))
    return outline, straps


def inside_polygon(x, y, outline):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def pad_inside(box, outline):
    left, bottom, right, top = box
    corners = [(left, bottom), (right, bottom), (right, top), (left, top)]
    if not all(inside_polygon(x + 1e-6 * (1 if x == left else -1), y + 1e-6 * (1 if y == bottom else -1), outline)
               for x, y in corners):
        return False
    return not any(left < x < right and bottom < y < top for x, y in outline)


def pair_centres(straps, layer, power, ground, vertical):
    """Middles of the strap pairs, one power strap and its ground neighbour, along the axis across the straps."""
    axis = 0 if vertical else 1
    centre = lambda box: (box[axis] + box[axis + 2]) / 2
    power_lines = sorted({round(centre(box), 4) for name, _, on, box in straps if on == layer and name == power})
    ground_lines = sorted({round(centre(box), 4) for name, _, on, box in straps if on == layer and name == ground})
    pairs = []
    for line in power_lines:
        partner = min(ground_lines, key=lambda other: abs(other - line), default=None)
        if partner is not None:
            pairs.append(round((line + partner) / 2, 4))
    return sorted(set(pairs))


def lattice(pairs, pitch, low, high, half, shift):
    """Bump centres one pitch apart over the whole span, counted from the first strap pair whose pad clears the low
    edge and moved by shift pitches, keeping every pad that reaches into the span."""
    if len(pairs) < 2:
        fail("fewer than two strap pairs")
    step = pairs[1] - pairs[0]
    if abs(pitch / step - round(pitch / step)) > 1e-3:
        fail(f"the bump pitch {pitch} um is no whole multiple of the strap pitch {step:.4g} um")
    origin = next(value for value in pairs if value - half >= low) + shift * pitch
    first = -int((origin - low + half) // pitch) - 1
    centres = []
    for index in range(first, first + int((high - low) / pitch) + 4):
        centre = origin + index * pitch
        if centre + half > low and centre - half < high:
            centres.append((index, round(centre, 4)))
    return centres


def main():
    parser = argparse.ArgumentParser(description="power.sources for the sign-off configuration, from a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch in um, both ways")
    parser.add_argument("--pad", type=float, default=16.0, help="side of the bump pad in um")
    parser.add_argument("--layer", default="M9", help="layer of the straps under the bumps")
    parser.add_argument("--across", default="M8", help="layer of the straps that cross them")
    parser.add_argument("--shift-x", type=float, default=0.0, help="array moved east by this share of a pitch")
    parser.add_argument("--shift-y", type=float, default=0.0, help="array moved north by this share of a pitch")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    options = parser.parse_args()

    if not 0 < options.pad < options.pitch:
        fail(f"a {options.pad:g} um pad does not fit a {options.pitch:g} um bump pitch")

    # Read the outline and the supply straps
    outline, straps = read_def(options.def_file)
    nets = {name for name, _, _, _ in straps}
    if not {options.power, options.ground} <= nets:
        fail(f"{options.def_file} has no straps of {options.power} and {options.ground}")
    progress(f"read {options.def_file}: outline of {len(outline)} corners, {len(straps)} strap segments")

    # Place the bumps on a regular array, VDD and VSS alternating
    # The chip's array runs on past the block's edges, so a pad that overlaps an edge feeds the straps under its
    # part inside the die. A pad wholly outside the die is not counted, because the chip's wire from it to the edge
    # is not the block's.
    half = options.pad / 2
    left = min(x for x, _ in outline)
    right = max(x for x, _ in outline)
    bottom = min(y for _, y in outline)
    top = max(y for _, y in outline)
    columns = lattice(pair_centres(straps, options.layer, options.power, options.ground, True), options.pitch, left,
                      right, half, options.shift_x)
    rows = lattice(pair_centres(straps, options.across, options.power, options.ground, False), options.pitch, bottom,
                   top, half, options.shift_y)
    progress(f"{len(columns)} bump columns at x = {', '.join(f'{x:g}' for _, x in columns)}")
    progress(f"{len(rows)} bump rows at y = {', '.join(f'{y:g}' for _, y in rows)}")

    # Put feed points along each strap under each pad
    sources = {options.power: [], options.ground: []}
    for row, y in rows:
        for column, x in columns:
            net = options.power if (row + column) % 2 == 0 else options.ground
            pad = (x - half, y - half, x + half, y + half)
            under = [box for name, _, layer, box in straps if name == net and layer == options.layer
                     and pad[0] <= (box[0] + box[2]) / 2 <= pad[2] and box[1] < pad[3] and pad[1] < box[3]]
            points = []
            for strap in under:
                width = strap[2] - strap[0]
                middle = (strap[0] + strap[2]) / 2
                low = max(pad[1], strap[1]) + width / 2
                high = min(pad[3], strap[3]) - width / 2
                count = int((high - low) / width + 1e-6) + 1 if high >= low else 0
                for index in range(count):
                    points.append((middle, round(low + index * width, 4)))
            if points:
                sources[net].append(((x, y), points))
    for net, bumps in sources.items():
        if not bumps:
            fail(f"no bump of {net} fits inside the outline")
        progress(f"{net}: {len(bumps)} bumps, {sum(len(points) for _, points in bumps)} points")

    # Write the TOML keys
    print(f"# Generated by flow/power_sources.py: {options.pitch:g} um bump pitch, {options.pad:g} um pads, "
          f"VDD and VSS alternating, array moved by {options.shift_x:g} and {options.shift_y:g} pitches, "
          f"points on the {options.layer} straps under each pad")
    print("[power]")
    for net, bumps in sources.items():
        print(f"sources.{net} = [")
        for (x, y), points in bumps:
            for start in range(0, len(points), 5):
                text = ", ".join(f'["{options.layer}", {point_x:.3f}, {point_y:.3f}]' for point_x, point_y in points[start:start + 5])
                print(f"  {text},")
        print("]")


if __name__ == "__main__":
    main()
