"""Draw where a detailed router's markers lie on the die.

usage: openroad -python -no_splash -exit scripts/marker_picture.py DB REPORT OUT.ppm

DB is the routed database, REPORT a report of the router's markers
(detailed_route -output_drc). The picture shows the die's outline in grey,
the SRAMs as dark grey boxes, and each 2 um square holding markers in red,
darker the more it holds (full red at 20 or more). Convert it with
ImageMagick, for example: magick OUT.ppm -resize 640x PNG8:OUT.png
"""

import re
import sys

import odb

SCALE = 3  # pixels per um
CELL = 2.0  # um per square
FULL = 20  # markers in a square drawn full red


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    db_path, report_path, out_path = sys.argv[1:]
    db = odb.dbDatabase.create()
    if odb.read_db(db, db_path) is None:
        sys.exit("FAIL: cannot read " + db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.xMax() / dbu * SCALE) + 1
    height = int(die.yMax() / dbu * SCALE) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                row[x] = colour

    # The core's rows, as the die's outline
    for row in block.getRows():
        box = row.getBBox()
        fill(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu, (235, 235, 235))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            fill(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu, (110, 110, 110))

    counts = {}
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    markers = 0
    with open(report_path) as report:
        text = report.read()
    for entry in text.split("violation type:")[1:]:
        found = pattern.search(entry)
        if not found:
            sys.exit("FAIL: a marker without a bbox in " + report_path)
        x = (float(found.group(1)) + float(found.group(3))) / 2
        y = (float(found.group(2)) + float(found.group(4))) / 2
        key = (int(x // CELL), int(y // CELL))
        counts[key] = counts.get(key, 0) + 1
        markers += 1
    if markers == 0:
        print("no marker in " + report_path)
    for (cx, cy), count in counts.items():
        shade = min(1.0, count / FULL)
        colour = (255, int(200 * (1 - shade)), int(200 * (1 - shade)))
        fill(cx * CELL, cy * CELL, (cx + 1) * CELL - 1 / SCALE, (cy + 1) * CELL - 1 / SCALE, colour)

    with open(out_path, "wb") as out:
        out.write(b"P6\n%d %d\n255\n" % (width, height))
        for row in pixels:
            out.write(bytes(v for pixel in row for v in pixel))
    print("%d markers in %d squares, picture %d by %d" % (markers, len(counts), width, height))


main()
