#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# a settings file is read as paragraphs, each headed by a label comment, so that a stage hashes only its own
def settings_sections(path, names):
    wanted = set(names.split(","))
    kept = []
    for paragraph in Path(path).read_text().split("\n\n"):
        label = paragraph.strip().splitlines()[0].lstrip("# ").replace(" ", "_") if paragraph.strip() else ""
        if label in wanted:
            kept.append(paragraph.strip())
            wanted.discard(label)
    if wanted:
        sys.exit(f"stamp.py: {path} has no section {', '.join(sorted(wanted))}")
    return hashlib.sha256("\n\n".join(kept).encode()).hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py HASH_FILE INPUT... [NAME=VALUE]...")
    stamp = Path(sys.argv[1])
    lines = []
    for item in sys.argv[2:]:
        path, _, sections = item.partition(":")
        if "=" in item and not Path(item).exists():
            lines.append(f"value {item}")
        elif sections and Path(path).is_file():
            lines.append(f"{settings_sections(path, sections)}  {item}")
        elif Path(item).is_file():
            lines.append(f"{digest(item)}  {item}")
        else:
            sys.exit(f"stamp.py: input {item} of {stamp.name} does not exist")
    text = "\n".join(lines) + "\n"
    old = stamp.read_text() if stamp.exists() else ""
    # an unchanged stamp keeps its date, so make leaves the stage alone
    if text == old:
        return
    changed = sorted(set(text.splitlines()) - set(old.splitlines()))
    if old:
        for line in changed:
            print(f"{stamp.stem}: changed {line.split()[-1]}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
