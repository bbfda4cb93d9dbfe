import argparse
import json
import re
from pathlib import Path

import klayout.db as db

# sign-off cuts the die into 23 x 15 equal windows and streams each with a margin
DIE_WIDTH = 224.964
DIE_HEIGHT = 141.48
COLUMNS = 23
ROWS = 15
WINDOW_WIDTH = DIE_WIDTH / COLUMNS
WINDOW_HEIGHT = DIE_HEIGHT / ROWS
MARGIN = 0.6
VIA_LAYERS = [21, 25, 35, 45, 55, 65, 75, 85]

# a via touching the margin's edge sticks out by its own size, and v5 has bars 0.288 um long
SLACK = 0.3

# the core and its first vias start about 1.1 um inside the die
CORE_INSET = 1.5


def fail(message):
    raise SystemExit(f"FAIL  {message}")


def window_box(column, row):
    return (column * WINDOW_WIDTH, row * WINDOW_HEIGHT, (column + 1) * WINDOW_WIDTH, (row + 1) * WINDOW_HEIGHT)


# a window file holds every routing via that touches its window grown by the margin (v0 comes whole with its cell)
def place(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    outline = top.dbbox()
    if abs(outline.width() - DIE_WIDTH) > 0.001 or abs(outline.height() - DIE_HEIGHT) > 0.001:
        fail(f"{path}: the die is {outline.width():.3f} x {outline.height():.3f} um, not {DIE_WIDTH} x {DIE_HEIGHT}")
    vias = db.Region()
    for number in VIA_LAYERS:
        index = layout.find_layer(number, 0)
        if index is not None:
            vias.insert(top.begin_shapes_rec(index))
    if vias.is_empty():
        fail(f"{path} holds no via, so its window cannot be placed")
    bounds = vias.bbox().to_dtype(layout.dbu)
    column = int((bounds.left + bounds.right) / 2 // WINDOW_WIDTH)
    row = int((bounds.bottom + bounds.top) / 2 // WINDOW_HEIGHT)
    if not (0 <= column < COLUMNS and 0 <= row < ROWS):
        fail(f"{path}: vias centred outside the die ({bounds})")

    # the vias must reach out to the margin on every side that lies inside the die
    left, bottom, right, top_edge = window_box(column, row)
    reach = MARGIN + SLACK
    outer = (max(left - reach, 0), max(bottom - reach, 0), min(right + reach, DIE_WIDTH), min(top_edge + reach, DIE_HEIGHT))
    inner = (left + (CORE_INSET if column == 0 else reach), bottom + (CORE_INSET if row == 0 else reach),
             right - (CORE_INSET if column == COLUMNS - 1 else reach), top_edge - (CORE_INSET if row == ROWS - 1 else reach))
    fits = (outer[0] <= bounds.left <= inner[0] and outer[1] <= bounds.bottom <= inner[1]
            and inner[2] <= bounds.right <= outer[2] and inner[3] <= bounds.top <= outer[3])
    if not fits:
        fail(f"{path}: vias span {bounds.left:.3f} {bounds.bottom:.3f} {bounds.right:.3f} {bounds.top:.3f}, "
             f"which is not window ({column}, {row}) grown by {MARGIN} um")
    return column, row


def verdict(folder):
    report = folder / "report.json"
    if not report.exists():
        return "no report", None
    data = json.loads(report.read_text())
    check = data["checks"].get("drc")
    if check is None:
        fail(f"{report} has no drc check")
    markers = data["figures"].get("drc_violations")
    for note in check.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return f"{check['status']}, {markers} markers", (int(match.group(1)), int(match.group(2)))
    fail(f"{report} does not say how many windows the deck ran on")


def read_draw(folder):
    files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    if not files:
        fail(f"{folder}/drc holds no window file")
    numbers = [int(path.stem[6:]) for path in files]
    if numbers != list(range(len(files))):
        fail(f"{folder}/drc: window files are not numbered 0 to {len(files) - 1}")
    cells = {}
    for path in files:
        cell = place(path)
        if cell in cells:
            fail(f"{path.name} and {cells[cell]} of {folder} fall on the same window {cell}")
        cells[cell] = path.name
    status, counts = verdict(folder)
    if counts is not None:
        if counts[1] != COLUMNS * ROWS:
            fail(f"{folder}: the report's die has {counts[1]} windows, not {COLUMNS * ROWS}")
        if counts[0] != len(cells):
            fail(f"{folder}: the report says {counts[0]} windows, the folder holds {len(cells)}")
    return list(cells), status


def print_map(covered, marked):
    print("   " + "".join(str(column % 10) for column in range(COLUMNS)))
    for row in reversed(range(ROWS)):
        line = ""
        for column in range(COLUMNS):
            if (column, row) in marked:
                line += "E" if (column, row) in covered else "e"
            else:
                line += "#" if (column, row) in covered else "."
        print(f"{row:2d} {line}")


# standard cells by the window of their origin, physical-only cells and macros left out
def cells_per_window(path):
    counts = {}
    placement = re.compile(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    units = 1000
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = placement.match(line)
                if match and not re.match(r"(TAPCELL|FILLER|DECAP|fakeram)", match.group(1)):
                    x = int(match.group(2)) / units
                    y = int(match.group(3)) / units
                    cell = (min(int(x // WINDOW_WIDTH), COLUMNS - 1), min(int(y // WINDOW_HEIGHT), ROWS - 1))
                    counts[cell] = counts.get(cell, 0) + 1
    if not counts:
        fail(f"{path} has no placed standard cell")
    return counts


def windows_meeting(box):
    x0, y0, x1, y1 = box
    return {(column, row) for column in range(COLUMNS) for row in range(ROWS)
            if x0 < window_box(column, row)[2] and window_box(column, row)[0] < x1
            and y0 < window_box(column, row)[3] and window_box(column, row)[1] < y1}


parser = argparse.ArgumentParser(description="windows that sign-off's sampled drc checked, draw by draw, and their union")
parser.add_argument("draws", nargs="+", help="draw folders (holding drc/windowN.gds), as FOLDER or LABEL=FOLDER")
parser.add_argument("--screened", nargs="+", default=[], help="draws stopped once their windows were written: "
                    "they count in how often windows are picked, not in the union")
parser.add_argument("--cells", help="box list (name x0 y0 x1 y1 in nm) whose windows are listed and marked e/E")
parser.add_argument("--def", dest="def_file", help="placed DEF whose standard cells are counted in each window")
parser.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="a region in um whose windows are listed")
arguments = parser.parse_args()

# draws in the order given
covered = set()
picks = {}
pickers = []
rows = []
for entry in arguments.draws:
    label, _, name = entry.rpartition("=")
    folder = Path(name)
    if not label:
        match = re.search(r"(?:seed|screen)(\d+)$", folder.name)
        label = match.group(1) if match else "default"
    cells, status = read_draw(folder)
    new = set(cells) - covered
    covered |= new
    for cell in cells:
        picks[cell] = picks.get(cell, 0) + 1
    rows.append((label, len(cells), len(new), len(covered), status, str(folder)))
    pickers.append((label, set(cells)))
    print(f"draw {label}: {' '.join(f'{column},{row}' for column, row in cells)}")


# screened draws show how the windows are picked, and checked nothing
picked = set(covered)
for name in arguments.screened:
    folder = Path(name)
    cells, _ = read_draw(folder)
    picked |= set(cells)
    for cell in cells:
        picks[cell] = picks.get(cell, 0) + 1
    match = re.search(r"(?:seed|screen)(\d+)$", folder.name)
    pickers.append((match.group(1) if match else folder.name, set(cells)))
    print(f"screened {folder.name}: {' '.join(f'{column},{row}' for column, row in cells)}")
draws = len(arguments.draws) + len(arguments.screened)

print()
print(f"{'seed':<8} {'windows':>7} {'new':>4} {'union':>5}  verdict")
for label, count, new, union, status, folder in rows:
    print(f"{label:<8} {count:>7} {new:>4} {union:>5}  {status:<20} {folder}")
print()

# how often windows of each cell count were drawn
if arguments.def_file:
    counts = cells_per_window(arguments.def_file)
    print(f"{draws} draws, {len(arguments.screened)} of them screened only")
    print(f"{'cells':<9} {'windows':>7} {'checked':>7} {'picked':>6} {'picks per window and draw':>25}")
    for low, high in [(0, 0), (1, 49), (50, 149), (150, 299), (300, 399), (400, None)]:
        group = [(column, row) for column in range(COLUMNS) for row in range(ROWS)
                 if counts.get((column, row), 0) >= low and (high is None or counts.get((column, row), 0) <= high)]
        checked = sum(1 for cell in group if cell in covered)
        chosen = sum(1 for cell in group if cell in picked)
        total = sum(picks.get(cell, 0) for cell in group)
        span = f"{low}+" if high is None else f"{low}" if low == high else f"{low}-{high}"
        print(f"{span:<9} {len(group):>7} {checked:>7} {chosen:>6} {total / len(group) / draws if group else 0:>25.4f}")
    print()

# seeds that pick a set of windows, taken greedily, screened draws included
def report_windows(title, windows):
    print(f"{title}: {len(windows)} windows, {len(windows & covered)} checked")
    for cell in sorted(windows):
        seeds = [label for label, cells in pickers if cell in cells]
        name = f"{cell[0]},{cell[1]}"
        print(f"  {name:<6} {'checked' if cell in covered else 'unchecked':<9}  picked by {' '.join(seeds) or 'none'}")
    left = set(windows)
    cover = []
    while left:
        label, cells = max(pickers, key=lambda entry: len(entry[1] & left))
        if not cells & left:
            break
        cover.append(f"{label} ({len(cells & left)})")
        left -= cells
    print(f"  seeds that pick them all but {len(left)}: {' '.join(cover)}")


# windows holding the listed cells
marked = set()
if arguments.cells:
    for line in Path(arguments.cells).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            continue
        box = [float(value) / 1000 for value in fields[1:]]
        marked |= windows_meeting(box)
    report_windows(f"windows holding the cells of {arguments.cells}", marked)
if arguments.box:
    report_windows(f"windows meeting {' '.join(f'{value:g}' for value in arguments.box)} um", windows_meeting(arguments.box))
print()

print(f"union {len(covered)} of {COLUMNS * ROWS} windows (column,row from the south-west corner, "
      f"{WINDOW_WIDTH:.3f} x {WINDOW_HEIGHT:.3f} um; # checked, . not checked)")
print_map(covered, marked)
