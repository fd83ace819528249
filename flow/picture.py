# ==============================================================================
# picture.py: placement picture with registers coloured by unit
# ==============================================================================

# klayout -zz -r flow/picture.py -rd source=DEF -rd image=PNG [-rd width=900]
#     [-rd marked=LIST]
#
# Registers keep their unit's instance name through flat synthesis, so they
# are coloured by unit. Other cells are grey, macros dark, and the M7
# reserve is hatched. A key of the colours is drawn below the die. Cells
# named in LIST, one a line, are framed so that they show at any scale.

import os
import re

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
]

unit_colours = [
    ("u_input_stage", 0x1f77b4),
    ("u_energy_window", 0x17becf),
    ("u_slicer", 0x2ca02c),
    ("u_pilot_grid", 0x98df8a),
    ("u_terms", 0xff7f0e),
    ("u_window_sums", 0xd62728),
    ("u_solver", 0x9467bd),
    ("u_final_derotator", 0x8c564b),
    ("u_regfile", 0xe377c2),
    ("u_cfg_cross", 0xbcbd22),
    ("u_status_cross", 0xbcbd22),
]

# ------------------------------------------------------------------------------
# Cell sizes and placements
# ------------------------------------------------------------------------------

sizes = {}
for name in lef_files:
    text = open(os.path.join(platform_dir, name)).read()
    for macro, macro_width, macro_height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[macro] = (float(macro_width), float(macro_height))

text = open(source).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placement = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}


def layer_for(group):
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    return layers[group]


marked_file = globals().get("marked") or ""
marked_names = set()
if marked_file:
    marked_names = {line.strip() for line in open(marked_file)
                    if line.strip() and not line.startswith("#")}

for name, master, x, y, orient in placement.findall(components):
    if master not in sizes or master.startswith("TAPCELL"):
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    x, y = float(x) / units, float(y) / units
    name = name.replace("\\", "")
    if master.startswith("fakeregfile"):
        group = "macro"
    elif master.startswith(("SDFH", "DFF")):
        group = next((unit for unit, _ in unit_colours if name.startswith(unit + ".")), "other registers")
    else:
        group = "logic"
    top.shapes(layer_for(group)).insert(pya.DBox(x, y, x + cell_width, y + cell_height))
    if name in marked_names:
        marked_names.discard(name)
        top.shapes(layer_for("patch")).insert(pya.DBox(x, y, x + cell_width, y + cell_height).enlarged(2.0))
if marked_names:
    raise SystemExit(f"picture: marked cells not in {source}: {' '.join(sorted(marked_names))}")

# M7 reserve from the routing blockages
blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")] if "\nBLOCKAGES" in text else ""
for block in re.findall(r"- LAYER M7.*?;", blockages, re.S):
    for x1, y1, x2, y2 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
        top.shapes(layer_for("reserve")).insert(pya.DBox(
            float(x1) / units, float(y1) / units, float(x2) / units, float(y2) / units))
top.shapes(layer_for("outline")).insert(pya.DBox(*die))

# ------------------------------------------------------------------------------
# Key
# ------------------------------------------------------------------------------

colours = dict(unit_colours)
colours.update({"logic": 0xc8c8c8, "other registers": 0x7f7f7f, "macro": 0x404040,
                "reserve": 0xff0000, "outline": 0x000000, "key": 0x000000, "patch": 0x00a000})

# Units that share a colour share an entry. Only groups that were drawn
# get one.
entries = []
for group in [unit for unit, _ in unit_colours] + ["other registers", "logic", "macro", "reserve", "patch"]:
    if group not in layers:
        continue
    label = {"reserve": "M7 reserve", "patch": "spares in use"}.get(group, group)
    same = [entry for entry in entries if entry[0] == colours[group]]
    if same:
        same[0][2] += " / " + label
    else:
        entries.append([colours[group], layers[group], label])

columns = 3
column_width = (die[2] - die[0]) / columns
row_height = 0.036 * (die[3] - die[1])
swatch = 0.6 * row_height
key_rows = (len(entries) + columns - 1) // columns
key_top = die[1] - 0.5 * row_height
for index, (_, layer, label) in enumerate(entries):
    x = die[0] + (index % columns) * column_width
    y = key_top - (index // columns + 1) * row_height
    top.shapes(layer).insert(pya.DBox(x, y, x + swatch, y + swatch))
    # The view's default font draws a label above its anchor, so the anchor
    # sits at the foot of the swatch.
    top.shapes(layer_for("key")).insert(pya.DText(label, pya.DTrans(x + 1.5 * swatch, y)))
key_bottom = key_top - key_rows * row_height - 0.3 * row_height

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

drawing = image + ".oas"
layout.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, True)
view.max_hier()
os.remove(drawing)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")

view.clear_layers()
for group in ["outline", "logic", "other registers"] + [unit for unit, _ in unit_colours] + ["macro", "reserve", "patch", "key"]:
    if group not in layers:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[group]).layer}/0"
    props.fill_color = colours[group]
    props.frame_color = colours[group]
    props.dither_pattern = {"outline": 1, "reserve": 9, "patch": 1}.get(group, 0)
    props.width = 2 if group == "patch" else 0
    view.insert_layer(view.end_layers(), props)

drawn = pya.DBox(die[0], key_bottom, die[2], die[3]).enlarged(1.0)
view.zoom_box(drawn)
width = int(globals().get("width") or 900)
height = int(width * drawn.height() / drawn.width())
view.save_image(image, width, height)
