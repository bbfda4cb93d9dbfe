# run by klayout -zz -rd base=BASE_DUMP -rd added=BOXES -rd area="X0 Y0 X1 Y1" -rd region="X0 Y0 X1 Y1"
# -rd units=DBU -rd target=PNG -r flow/eco_picture.py
import pya

SCALE = 8
x0, y0, x1, y1 = (float(value) for value in area.split())
dbu = float(units)
width = int((x1 - x0) * SCALE)
height = int((y1 - y0) * SCALE)
picture = pya.PixelBuffer(width, height)
picture.fill(0xFF000000)


def draw(box, colour, outline):
    left, bottom, right, top = ((value / dbu - origin) * SCALE
                                for value, origin in zip(box, (x0, y0, x0, y0)))
    columns = range(max(0, int(left)), min(width, int(right) + 1))
    rows = range(max(0, int(bottom)), min(height, int(top) + 1))
    for x in columns:
        for y in rows:
            edge = x in (columns[0], columns[-1]) or y in (rows[0], rows[-1])
            picture.set_pixel(x, height - 1 - y, outline if edge else colour)


# base cells grey, macros dark blue, added cells red
with open(base) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "I":
            colour = 0xFF202060 if fields[3] == "BLOCK" else 0xFF606060
            draw([int(value) for value in fields[4:8]], colour, 0xFF303030)
with open(added) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) == 5:
            draw([int(value) for value in fields[1:5]], 0xFFFF3030, 0xFFFFFF00)

# the chirp region's outline in cyan, two pixels wide
left, bottom, right, top = (int((int(value) / dbu - origin) * SCALE)
                            for value, origin in zip(region.split(), (x0, y0, x0, y0)))
for x in range(max(0, left), min(width, right + 1)):
    for y in (bottom, bottom + 1, top - 1, top):
        if 0 <= y < height:
            picture.set_pixel(x, height - 1 - y, 0xFF00E0E0)
for y in range(max(0, bottom), min(height, top + 1)):
    for x in (left, left + 1, right - 1, right):
        if 0 <= x < width:
            picture.set_pixel(x, height - 1 - y, 0xFF00E0E0)
picture.write_png(target)
