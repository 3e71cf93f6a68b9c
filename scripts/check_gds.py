# Holds a streamed GDS to its DEF: one instance a component, no empty cell,
# every via of the DEF's routing, and vias on V1 to V5.
# klayout -zz -rd in_gds=GDS -rd in_def=DEF -r check_gds.py
import re
import sys

import pya

VIA_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0)}

layout = pya.Layout()
layout.read(in_gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"FAIL check_gds: {len(tops)} top cells in {in_gds}")
top = tops[0]

with open(in_def) as stream:
    text = stream.read()
match = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
components = int(match.group(1)) if match else -1

# A via in the routing follows a point, as in "( 100 200 ) VIA12"
routing = "".join(re.findall(r"^(?:SPECIAL)?NETS .*?^END (?:SPECIAL)?NETS", text, re.M | re.S))
used = set(re.findall(r"\)\s+(via\w*)", routing, re.I))

# Instances by master, with the DEF's vias apart
masters = {}
vias = {}
for inst in top.each_inst():
    cell = layout.cell(inst.cell_index)
    table = vias if cell.name.startswith("VIA") else masters
    table[cell.cell_index()] = table.get(cell.cell_index(), 0) + 1
instances = sum(masters.values())
print(f"top cell {top.name}: {instances} instances of {len(masters)} cells, "
      f"{sum(vias.values())} vias of {len(vias)} kinds; the DEF has {components} components")

failures = []
if instances != components:
    failures.append(f"{instances} instances against {components} components")
# Masters with no layout in the kit may be named by -rd allow_empty=REGEX
allowed = globals().get("allow_empty", "")
empty = sorted(layout.cell(index).name for index in masters if layout.cell(index).is_empty())
if allowed:
    print(f"empty cells allowed by '{allowed}': {', '.join(n for n in empty if re.fullmatch(allowed, n)) or 'none'}")
    empty = [name for name in empty if not re.fullmatch(allowed, name)]
if empty:
    failures.append(f"{len(empty)} empty cells, such as {', '.join(empty[:3])}")

# KLayout names the cell of via X VIA_X. A via whose LEF it could not find is
# left out with only a warning.
streamed = {layout.cell(index).name for index in vias if not layout.cell(index).is_empty()}
missing = sorted(name for name in used if f"VIA_{name}" not in streamed)
print(f"{len(used)} vias named in the DEF's routing, {len(missing)} missing from the GDS")
if missing:
    failures.append(f"vias missing from the GDS: {', '.join(missing[:5])}")

for name, (number, datatype) in VIA_LAYERS.items():
    layer = layout.find_layer(number, datatype)
    placed = 0
    if layer is not None:
        placed = sum(count for index, count in vias.items() if not layout.cell(index).shapes(layer).is_empty())
    print(f"{name}: {placed} vias")
    if placed == 0:
        failures.append(f"no vias on {name}")

for failure in failures:
    print(f"FAIL check_gds: {failure}")
if failures:
    sys.exit(1)
print("PASS check_gds")
