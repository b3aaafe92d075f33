#!/usr/bin/env python3
"""Small PNG of a nextpnr placement for the run records."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import Counter

# nextpnr draws every bel as an outline and placed cells filled in red
RECT = re.compile(r'<rect x="([-\d.]+)" y="([-\d.]+)" width="([\d.]+)" height="([\d.]+)" '
                  r'stroke="([^"]+)" fill="([^"]+)"/>')
PLACED_FILL = "#FF8080"
PITCH = 50.0
LIMIT_BYTES = 200 * 1000

# Colours of the pairs, as (red, green, blue) at full density, for --design
PAIR_NAME = re.compile(r"(?:^|\.)pair\[(\d)\]\.")
PAIR_COLOURS = [(220, 40, 40), (240, 150, 20), (40, 90, 220), (30, 160, 60)]
SHARED_COLOUR = (110, 110, 110)


def fail(message):
    print("placement_png: FAIL, " + message)
    sys.exit(1)


def read_svg(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error))
    header = re.search(r'<svg viewBox="0 0 ([\d.]+) ([\d.]+)"', text)
    if not header or not text.rstrip().endswith("</svg>"):
        fail("%s is not a complete nextpnr placement SVG" % path)
    return text, float(header.group(1)), float(header.group(2))


def read_pairs(path):
    """Logic cells per tile and pair (None for shared logic) from a routed nextpnr JSON."""
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        fail("cannot read %s (%s)" % (path, error))
    counts = {}
    for module in design.get("modules", {}).values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            where = re.match(r"X(\d+)/Y(\d+)/", bel)
            if not where or cell.get("type") not in ("TRELLIS_COMB", "TRELLIS_FF"):
                continue
            pair = PAIR_NAME.search(name)
            tile = (int(where.group(1)), int(where.group(2)))
            counts.setdefault(tile, Counter())[int(pair.group(1)) if pair else None] += 1
    if not counts:
        fail("%s has no placed logic cells" % path)
    return counts


def tint(rgb, level):
    return "#%02x%02x%02x" % tuple(int(235 - (235 - channel) * (0.25 + 0.75 * level)) for channel in rgb)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("svg", help="nextpnr --placed-svg output")
    parser.add_argument("png", help="PNG to write")
    parser.add_argument("--width", type=int, default=800, help="PNG width in pixels")
    parser.add_argument("--design", help="routed nextpnr JSON; colours each tile by the pair that holds most of it")
    args = parser.parse_args()
    converter = shutil.which("rsvg-convert")
    if not converter:
        fail("rsvg-convert is missing (Debian package librsvg2-bin)")

    # Count placed cells per tile and note every tile that has a bel
    text, width, height = read_svg(args.svg)
    tiles, logic, blocks = set(), Counter(), Counter()
    for match in RECT.finditer(text):
        x, y, w, h = (float(value) for value in match.groups()[:4])
        if w >= PITCH or h >= PITCH:
            continue
        tile = (int(x // PITCH), int(y // PITCH))
        tiles.add(tile)
        if match.group(6) == PLACED_FILL:
            (blocks if w * h > 4.0 else logic)[tile] += 1
    if not tiles:
        fail("%s has no bels" % args.svg)
    placed = sum(logic.values()) + sum(blocks.values())
    print("placement_png: %d tiles, %d placed cells in %s" % (len(tiles), placed, args.svg), flush=True)

    # Shade each tile by its logic count, with RAM, PLL and I/O sites in blue
    # With a design, the hue of a tile is the pair that holds most of its
    # cells (grey for shared logic) and RAM, PLL and I/O sites are black.
    pairs = read_pairs(args.design) if args.design else None
    if pairs:
        print("placement_png: pair colours from %s" % args.design, flush=True)
    busiest = max(logic.values()) if logic else 1
    fullest = max(sum(tally.values()) for tally in pairs.values()) if pairs else 1
    shapes = []
    for tile in sorted(tiles):
        if blocks[tile]:
            colour = "#202020" if pairs else "#3050C0"
        elif pairs and tile in pairs:
            owner = pairs[tile].most_common(1)[0][0]
            level = min(7, int(8 * sum(pairs[tile].values()) / fullest)) / 7.0
            colour = tint(SHARED_COLOUR if owner is None else PAIR_COLOURS[owner], level)
        elif logic[tile]:
            # Quantize to eight shades, which keeps the PNG small
            level = min(7, int(8 * logic[tile] / busiest)) / 7.0
            shade = int(230 - 200 * level)
            colour = "#%02x%02x%02x" % (240, shade, shade)
        else:
            colour = "#e8e8e8"
        shapes.append('<rect x="%g" y="%g" width="%g" height="%g" fill="%s"/>'
                      % (tile[0] * PITCH, tile[1] * PITCH, PITCH, PITCH, colour))
    summary = args.png + ".svg"
    with open(summary, "w") as handle:
        handle.write('<svg xmlns="http://www.w3.org/2000/svg" viewBox="0 0 %g %g" width="%g" height="%g">\n'
                     % (width, height, width, height))
        handle.write('<rect width="100%" height="100%" fill="#ffffff"/>\n')
        handle.write("\n".join(shapes) + "\n</svg>\n")

    # Render the summary
    subprocess.run([converter, "-w", str(args.width), "-o", args.png, summary], check=True)
    os.remove(summary)
    size = os.path.getsize(args.png)
    if size > LIMIT_BYTES:
        fail("%s is %d bytes, over the %d-byte limit; use a smaller --width" % (args.png, size, LIMIT_BYTES))
    print("placement_png: wrote %s (%d bytes, %d pixels wide)" % (args.png, size, args.width))


if __name__ == "__main__":
    main()
