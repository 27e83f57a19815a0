"""Global route congestion of a level as a picture: each gcell coloured by its fullest routing layer.

A layer's demand in a gcell is the number of net guides that cover it, and its room is the capacity less
what the router's usage holds beyond that demand (blockages and power straps)."""
import sys
from bisect import bisect_left, bisect_right

src, dst, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
blocks = sys.argv[4] if len(sys.argv) > 4 else None

with open(src) as handle:
    head = handle.readline().split()
    layers = head[1:head.index("die")]
    die_x, die_y = int(head[-2]), int(head[-1])
    cells = [list(map(int, line.split())) for line in handle]
if not cells:
    sys.exit(f"{src}: no gcells")
xs = sorted({cell[0] for cell in cells})
ys = sorted({cell[1] for cell in cells})
column = {x: i for i, x in enumerate(xs)}
row = {y: j for j, y in enumerate(ys)}

# DEMAND FROM THE GUIDES
demand = {layer: [[0] * len(ys) for _ in xs] for layer in layers}
guides = 0
with open(src + ".guides") as handle:
    for line in handle:
        layer, x0, y0, x1, y1 = line.split()
        if layer not in demand:
            continue
        x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
        plane = demand[layer]
        for i in range(bisect_right(xs, x0) - 1, bisect_left(xs, x1)):
            for j in range(bisect_right(ys, y0) - 1, bisect_left(ys, y1)):
                plane[i][j] += 1
        guides += 1
if guides == 0:
    sys.exit(f"{src}: no guides")

# PICTURE
scale = width / die_x
height = int(die_y * scale) + 1
image = bytearray([255] * width * height * 3)
edges_x = xs + [die_x]
edges_y = ys + [die_y]


def fill(x0, y0, x1, y1, rgb):
    for line in range(max(int(y0 * scale), 0), min(int(y1 * scale) + 1, height)):
        for dot in range(max(int(x0 * scale), 0), min(int(x1 * scale) + 1, width)):
            at = ((height - 1 - line) * width + dot) * 3
            image[at:at + 3] = bytes(rgb)


def colour(ratio):
    # white under half, yellow to red at full, magenta over
    if ratio > 1.0:
        return (200, 0, 200)
    shade = int(255 * (1.0 - (ratio - 0.5) * 2))
    return (255, shade, 0)


over = 0
fullest = 0.0
for cell in cells:
    i, j = column[cell[0]], row[cell[1]]
    ratio = 0.0
    for k, layer in enumerate(layers):
        usage, capacity = cell[2 + 2 * k], cell[3 + 2 * k]
        wanted = demand[layer][i][j]
        room = capacity - max(usage - wanted, 0)
        if wanted > 0:
            ratio = max(ratio, wanted / room if room > 0 else 2.0)
    fullest = max(fullest, ratio)
    over += ratio > 1.0
    if ratio >= 0.5:
        fill(edges_x[i], edges_y[j], edges_x[i + 1] - 1, edges_y[j + 1] - 1, colour(ratio))

if blocks:
    for line in open(blocks):
        name, master, x0, y0, x1, y1 = line.split()
        if master.startswith("kvq_"):
            x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
            for x in (x0, x1):
                fill(x, y0, x, y1, (120, 120, 120))
            for y in (y0, y1):
                fill(x0, y, x1, y, (120, 120, 120))

with open(dst, "wb") as out:
    out.write(b"P6 %d %d 255\n" % (width, height))
    out.write(image)
print(f"{src}: {len(cells)} gcells, {guides} guides, {over} gcells over their room on some layer, "
      f"fullest {fullest:.0%}")
