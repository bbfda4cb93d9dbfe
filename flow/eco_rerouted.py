#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# each net of a DEF's NETS section: its pins, and its wiring as a sorted list of segments
def read_nets(path):
    text = Path(path).read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("eco_rerouted.py: no NETS section in %s" % path)
    declared = int(text[start:].split(None, 2)[1])
    nets = {}
    for record in text[start:end].split(";")[1:]:
        record = record.strip()
        if not record.startswith("- "):
            if record:
                sys.exit("eco_rerouted.py: unread net record in %s: %.80s" % (path, record))
            continue
        head, _, rest = record.partition("+")
        fields = head.split()
        name = fields[1].replace("\\", "")
        pins = frozenset((inst.replace("\\", ""), pin)
                         for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(fields[2:])))
        segments = []
        routing = re.search(r"\+ (?:ROUTED|FIXED|COVER)\s(.*?)(?=\+ (?!ROUTED|FIXED|COVER)[A-Z]|$)", "+" + rest, re.S)
        if routing:
            for segment in re.split(r"\bNEW\b", routing.group(1)):
                segments.append(" ".join(segment.split()))
        nets[name] = (pins, sorted(segments))
    if len(nets) != declared:
        sys.exit("eco_rerouted.py: %s declares %d nets and holds %d" % (path, declared, len(nets)))
    return nets


def box_of(segments):
    xs, ys = [], []
    for segment in segments:
        for x, y in POINT.findall(segment):
            if x != "*":
                xs.append(int(x))
            if y != "*":
                ys.append(int(y))
    return (min(xs), min(ys), max(xs), max(ys)) if xs and ys else None


def gap(box, other):
    dx = max(other[0] - box[2], box[0] - other[2], 0)
    dy = max(other[1] - box[3], box[1] - other[3], 0)
    return max(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--listed", nargs="+", required=True, help="NAME=FILE, one net a line")
    parser.add_argument("--added-boxes", required=True, help="added cells: name x0 y0 x1 y1 in DEF units")
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--out", required=True)
    settings = parser.parse_args()

    start = read_nets(settings.start)
    final = read_nets(settings.final)
    listed = {}
    for item in settings.listed:
        label, _, path = item.partition("=")
        names = [line.strip().replace("\\", "") for line in Path(path).read_text().splitlines() if line.strip()]
        if not names:
            sys.exit("eco_rerouted.py: no net in %s" % path)
        listed[label] = set(names)
    cells = []
    for line in Path(settings.added_boxes).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            sys.exit("eco_rerouted.py: unread line in %s: %s" % (settings.added_boxes, line))
        cells.append(tuple(int(value) for value in fields[1:]))
    if not cells:
        sys.exit("eco_rerouted.py: no added cell in %s" % settings.added_boxes)

    removed = sorted(set(start) - set(final))
    new = sorted(set(final) - set(start))
    differ = sorted(name for name in set(start) & set(final) if start[name][1] != final[name][1])
    pins_changed = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    every_listed = set().union(*listed.values())
    lines = ["nets in the start %d, in the final %d" % (len(start), len(final)),
             "new nets %d, removed nets %d" % (len(new), len(removed)),
             "nets of both whose wiring differs %d, whose pins differ %d" % (len(differ), len(pins_changed)),
             "new nets plus nets whose wiring differs %d" % (len(new) + len(differ))]
    for label, names in listed.items():
        lines.append("listed by %s %d: new %d, wiring differs %d, wiring the same %d, absent %d" % (
            label, len(names), len(names & set(new)), len(names & set(differ)),
            len([n for n in names if n in start and n in final and start[n][1] == final[n][1]]),
            len([n for n in names if n not in final])))
    others = [name for name in differ if name not in every_listed]
    lines.append("wiring differs, listed by no stage %d (pins changed %d)" % (
        len(others), len([n for n in others if n in pins_changed])))
    unlisted_new = [name for name in new if name not in every_listed]
    lines.append("new, listed by no stage %d" % len(unlisted_new))
    lines.append("listed by a stage, new or wiring differs %d" % len(every_listed & (set(new) | set(differ))))
    distances = []
    details = []
    for name in others:
        before, after = start[name][1], final[name][1]
        changed = sorted(set(before) ^ set(after))
        box = box_of(changed)
        if box is None:
            sys.exit("eco_rerouted.py: no coordinates in the changed wiring of %s" % name)
        distance = min(gap(box, cell) for cell in cells) / settings.units
        distances.append(distance)
        details.append("%s %d %d %d %.2f" % (name, len(before), len(after), len(changed), distance))
    if distances:
        lines.append("changed wiring of those from the nearest added cell: %.2f um at most, %.2f um median" % (
            max(distances), sorted(distances)[len(distances) // 2]))
    lines.append("")
    lines.append("listed by no stage: net, segments before, after, changed, distance of the changed wiring's box "
                 "from the nearest added cell (um)")
    lines.extend(details)
    for name in unlisted_new:
        lines.append("%s new" % name)
    Path(settings.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:len(listed) + 9]))


if __name__ == "__main__":
    main()
