# run by klayout -zz -rd def_path=DEF -rd top=NAME -rd platform_lyt=LYT -rd lefs="LEF ..." -rd gds="GDS ..."
#   -rd allow_empty=REGEX -rd out=GDS -rd lyt=LYT -r flow/stream.py
import os
import re
import sys
import pya

# klayout takes a technology's lef paths relative to the def's folder; a path that misses only warns, and the
# signal vias are then lost from the stream
def_dir = os.path.dirname(os.path.realpath(def_path))
relative = "".join(
    "<lef-files>{}</lef-files>".format(os.path.relpath(os.path.realpath(lef), def_dir)) for lef in lefs.split()
)
with open(platform_lyt) as stream:
    text = stream.read()
text = re.sub(r"<lef-files>.*?</lef-files>", relative, text)
with open(lyt, "w") as stream:
    stream.write(text)

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
layout = pya.Layout()
layout.read(def_path, options)
top_index = layout.cell(top).cell_index()

# cells come from the kit's streams; the def's own abstracts are dropped, its vias kept
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(allow_empty)
errors = []
for cell in result.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            errors.append(f"{cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        errors.append(f"{cell.name} is not placed under {top}")
if errors:
    print("stream: " + "\n".join(errors))
    sys.exit(1)
result.write(out)
print(f"stream: wrote {out}")
