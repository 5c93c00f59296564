# Layer-by-layer comparison of two GDS files of one top cell, for a metal-only change
# Run as: klayout -zz -rd before=A.gds -rd after=B.gds -rd top=rxe -rd report=FILE -rd names=LAYERS.lyp -r THIS
# Every layer of either file is flattened and the two XORed. The report gives each differing layer with the
# area and box of its difference; the last line is GDS COMPARE PASS when only metal and via layers from M1 and
# V1 up differ, else GDS COMPARE FAIL (and the exit code is 1).
import re
import sys
import pya

before_path, after_path, top_name, report_path, names_path = before, after, top, report, names

names = {}
with open(names_path) as handle:
    text = handle.read()
for match in re.finditer(r"<name>([^<]*)</name>.*?<source>([^<@]*)@?[^<]*</source>", text, re.S):
    label, source = match.group(1), match.group(2).strip()
    layer = re.match(r"(\d+)/(\d+)", source)
    if layer:
        names[(int(layer.group(1)), int(layer.group(2)))] = " ".join(label.split()[3:]) or label


def load(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top_name)
    if cell is None:
        raise RuntimeError("%s has no cell %s" % (path, top_name))
    return layout, cell


layout_a, top_a = load(before_path)
layout_b, top_b = load(after_path)
if layout_a.dbu != layout_b.dbu:
    raise RuntimeError("the two files have different database units")
layers = sorted(set((info.layer, info.datatype) for info in layout_a.layer_infos()) |
                set((info.layer, info.datatype) for info in layout_b.layer_infos()))


def region(layout, cell, key):
    index = layout.find_layer(pya.LayerInfo(*key))
    if index is None:
        return pya.Region()
    result = pya.Region(cell.begin_shapes_rec(index))
    result.merge()
    return result


metal = re.compile(r"^(M[1-9]|V[1-9])\b")
lines = ["GDS layers of %s against %s, top cell %s" % (after_path, before_path, top_name), ""]
differing = []
base_layers = []
for key in layers:
    difference = region(layout_a, top_a, key) ^ region(layout_b, top_b, key)
    name = names.get(key, "unnamed")
    if difference.is_empty():
        continue
    box = difference.bbox()
    um = layout_a.dbu
    lines.append("%3d/%-3d %-18s %10.4f um2 in (%.3f, %.3f) to (%.3f, %.3f) um" % (
        key[0], key[1], name, difference.area() * um * um, box.left * um, box.bottom * um,
        box.right * um, box.top * um))
    differing.append(key)
    if not metal.match(name):
        base_layers.append("%d/%d %s" % (key[0], key[1], name))
lines.append("")
lines.append("%d layers compared, %d differ" % (len(layers), len(differing)))
if base_layers:
    lines.append("base layers that differ: " + ", ".join(base_layers))
lines.append("GDS COMPARE " + ("FAIL" if base_layers or not layers else "PASS"))
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if base_layers or not layers:
    sys.exit(1)
