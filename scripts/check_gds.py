import os
import re
import sys

import klayout.db as db

# pins, outline and macro name of the abstract
text = open(os.environ["CHECK_LEF"]).read()
macro = re.search(r"^MACRO (\S+)", text, re.M).group(1)
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
    layer = None
    for line in body.splitlines():
        line = line.strip()
        if line.startswith("LAYER "):
            layer = line.split()[1]
        elif line.startswith("RECT "):
            pins.setdefault(name, []).append((layer, db.DBox(*(float(value) for value in line.split()[1:5]))))

layout = db.Layout()
layout.read(os.environ["CHECK_GDS"])
problems = []
passed = 0
failed = 0


def verdict(name):
    global passed, failed, problems
    if problems:
        failed += 1
        print(f"FAIL {name}: {len(problems)} problems")
        for problem in problems[:10]:
            print(f"    {problem}")
    else:
        passed += 1
        print(f"PASS {name}")
    problems = []


# top cell and outline
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != macro:
    problems.append(f"top cells {[cell.name for cell in tops]}, not {macro}")
top = layout.top_cell()
box = top.dbbox()
if box != db.DBox(0, 0, width, height):
    problems.append(f"layout spans {box}, the abstract 0,0 to {width},{height}")
empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or cell.is_empty()]
if empty:
    problems.append(f"{len(empty)} cells without a layout, such as {empty[0]}")
print(f"gds: top {top.name}, {layout.cells()} cells, {box}")
verdict("outline")

# a label for each pin of the abstract, on its layer and within its shape
# Labels of the pins are on the metals' label purpose (datatype 5).
numbers = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
labels = {}
for metal, number in numbers.items():
    index = layout.find_layer(number, 5)
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.setdefault(shape.text_string, []).append((metal, shape.dtext.position()))
for name, shapes in pins.items():
    found = labels.get(name, [])
    if not any(layer == metal and rect.contains(point) for layer, rect in shapes for metal, point in found):
        places = ", ".join(f"{metal} {point}" for metal, point in found[:2]) or "none"
        problems.append(f"{name}: no label on its pin, labels: {places}")
unknown = sorted(set(labels) - set(pins))
if unknown:
    problems.append(f"labels of no pin: {unknown[:5]}")
print(f"gds: {len(pins)} pins of the abstract, {len(labels)} labels")
verdict("pin labels")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
