#!/usr/bin/env python3
"""Places spare modules on a regular grid over a level's standard-cell rows.

Reads the rows (one 'x0 y0 x1 y1' line each, in um) and writes one module
a line: its anchor 'x y' and the block of rows that holds it 'x0 x1 y0 y1'. The rows are cut at every row end into blocks of equal
rows, one above the other. A block of W by H um gets a grid of nx by ny
modules at the centres of equal cells, with ny = ceil(H / PITCH) and nx the
least count for which no point of a cell lies over REACH um from its centre
(or the same with the roles of W and H swapped, whichever needs fewer). A
long corridor thus gets a pitch of up to 2 REACH along it. Where a row point
is still farther than REACH um from every module, a module is added there.
Rows that the macros cut into slivers would each get a module of their own,
so a module is then dropped where every row point stays within REACH of
another one, those of the smallest blocks first. The last line is a comment
with the count of grid, added and dropped modules and the largest distance
over the row points.

Usage: spare_grid.py ROWS PITCH REACH OUTPUT
"""
import math
import sys

SAMPLE = 5.0  # um between the row points that are measured
ROW_SLACK = 4.0  # um
NARROWEST = 16.8  # um, the width of the scan flop, the widest spare cell


def read_rows(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit("spare_grid: unparsed row line %r" % line)
            x0, y0, x1, y1 = (float(value) for value in fields)
            rows.append((x0, y0, x1, y1))
    if not rows:
        raise SystemExit("spare_grid: no rows")
    return rows


def row_points(rows):
    points = []
    for x0, y0, x1, y1 in rows:
        y = (y0 + y1) / 2.0
        count = max(1, int((x1 - x0) // SAMPLE))
        step = (x1 - x0) / count
        points.extend((x0 + (i + 0.5) * step, y) for i in range(count))
    return points


def blocks(rows):
    """Rows cut at every row end, and stacked runs of equal pieces."""
    cuts = sorted({x for row in rows for x in (row[0], row[2])})
    pieces = {}
    for x0, y0, x1, y1 in rows:
        inner = [x for x in cuts if x0 <= x <= x1]
        for left, right in zip(inner, inner[1:]):
            pieces.setdefault((left, right), []).append((y0, y1))
    found = []
    for (left, right), spans in sorted(pieces.items()):
        spans.sort()
        bottom, top = spans[0]
        for y0, y1 in spans[1:]:
            if y0 - top > 1e-3:
                found.append((left, right, bottom, top))
                bottom = y0
            top = max(top, y1)
        found.append((left, right, bottom, top))

    # Neighbours in a row whose spans differ by a row or less are one block,
    # so that a corridor cut by the channels keeps one pitch.
    merged = True
    while merged:
        merged = False
        for a in found:
            for b in found:
                if a is not b and abs(a[1] - b[0]) < 1e-3 and abs(a[2] - b[2]) <= ROW_SLACK \
                        and abs(a[3] - b[3]) <= ROW_SLACK:
                    found.remove(a)
                    found.remove(b)
                    found.append((a[0], b[1], min(a[2], b[2]), max(a[3], b[3])))
                    merged = True
                    break
            if merged:
                break
    return found


def grid_counts(width, height, pitch, reach):
    """Fewest modules for a block: one side at PITCH, the other stretched to REACH."""
    def stretched(along, across):
        count_across = max(1, math.ceil(across / pitch - 1e-9))
        half_across = across / count_across / 2.0
        if half_across >= reach:
            raise SystemExit("spare_grid: PITCH leaves a cell wider than twice REACH")
        half_along = math.sqrt(reach * reach - half_across * half_across)
        return max(1, math.ceil(along / (2.0 * half_along) - 1e-9)), count_across

    nx_a, ny_a = stretched(width, height)
    ny_b, nx_b = stretched(height, width)
    return (nx_a, ny_a) if nx_a * ny_a <= nx_b * ny_b else (nx_b, ny_b)


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    rows = read_rows(sys.argv[1])
    pitch = float(sys.argv[2])
    reach = float(sys.argv[3])
    points = row_points(rows)
    left = min(row[0] for row in rows)
    bottom = min(row[1] for row in rows)
    right = max(row[2] for row in rows)
    top = max(row[3] for row in rows)
    modules = []
    found = sorted(blocks(rows), key=lambda block: (block[1] - block[0]) * (block[3] - block[2]))
    found = [block for block in found if block[1] - block[0] >= NARROWEST - 1e-6]
    wide = [point for point in points if any(b[0] <= point[0] <= b[1] and b[2] <= point[1] <= b[3] for b in found)]
    for x0, x1, y0, y1 in found:
        nx, ny = grid_counts(x1 - x0, y1 - y0, pitch, reach)
        for j in range(ny):
            for i in range(nx):
                modules.append((x0 + (i + 0.5) * (x1 - x0) / nx, y0 + (j + 0.5) * (y1 - y0) / ny))
    grid = len(modules)

    nearest = [min(math.hypot(x - mx, y - my) for mx, my in modules) for x, y in points]
    while True:
        worst = max(range(len(points)), key=nearest.__getitem__)
        if nearest[worst] <= reach:
            break
        added = min(wide, key=lambda p: math.hypot(p[0] - points[worst][0], p[1] - points[worst][1]))
        if added in modules:
            break
        modules.append(added)
        nearest = [min(d, math.hypot(x - added[0], y - added[1])) for d, (x, y) in zip(nearest, points)]

    dropped = 0
    for candidate in list(modules):
        others = [module for module in modules if module != candidate]
        served = [(x, y) for (x, y), d in zip(points, nearest)
                  if math.hypot(x - candidate[0], y - candidate[1]) <= d + 1e-6]
        if all(min(math.hypot(x - mx, y - my) for mx, my in others) <= reach for x, y in served):
            modules = others
            dropped += 1
            nearest = [min(math.hypot(x - mx, y - my) for mx, my in modules) for x, y in points]

    with open(sys.argv[4], "w") as handle:
        for x, y in modules:
            block = max(found, key=lambda b: (b[0] - 1e-3 <= x <= b[1] + 1e-3 and b[2] - 1e-3 <= y <= b[3] + 1e-3,
                                              (b[1] - b[0]) * (b[3] - b[2])))
            handle.write("%.3f %.3f %.3f %.3f %.3f %.3f\n" % ((x, y) + block))
        handle.write("# %d modules: %d on the grid, %d added, %d dropped; largest distance %.1f um "
                     "over %d row points (core rows %.1f to %.1f by %.1f to %.1f)\n"
                     % (len(modules), grid, len(modules) + dropped - grid, dropped, max(nearest),
                        len(points), left, right, bottom, top))


if __name__ == "__main__":
    main()
