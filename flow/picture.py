"""Layout picture for the README.

Draws every placed cell of a DEF as a box coloured by the top-level unit that owns it, the output stage's
registers in a colour of their own, the SRAMs as grey blocks and each spare island as a black square, so that
the floorplan can be read at a glance; the power mesh and wires are left out. Given a list of the spares that a
metal fix took, it marks each of those in magenta. Cell sizes come from the kit's
LEF views. KLayout renders the PNG.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = {
    "u_ana_rx": "#1f77b4",
    "u_config": "#ff7f0e",
    "u_pyramid": "#2ca02c",
    "u_boxfilter": "#98df8a",
    "u_hist_even": "#d62728",
    "u_hist_odd": "#d62728",
    "u_hist_fold": "#ff9896",
    "u_equalizer": "#9467bd",
}
OUTPUT_STAGE = ("u_equalizer.u_out_tx.", "#17becf")
OTHER_COLOUR = "#c7c7c7"
MACRO_COLOUR = "#555555"
SPARE_COLOUR = "#111111"
FIX_COLOUR = "#e7298a"

# A spare cell is a pixel or two wide at this scale, so each island is drawn
# as a square of this half-width around its cells.
ISLAND_HALF_WIDTH = 1.6
FIX_HALF_WIDTH = 2.0


def master_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(def_path):
    units = 1000.0
    die = None
    placed = []
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = pattern.match(line)
            if found:
                name, master, x, y, orient = found.groups()
                placed.append((name, master, int(x) / units, int(y) / units, orient))
    return die, placed


def taken_spares(path):
    if path is None:
        return set()
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("instance\t"):
        sys.exit(f"picture: {path} is not a list of taken spares")
    return {line.split("\t")[0] for line in lines[1:] if line}


def main(def_path, png_path, taken_path=None):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(platform, f"{sram}.lef")
             for sram in ("fakeram_256x64", "fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64")]
    sizes = master_sizes(lefs)
    die, placed = components(def_path)
    taken = taken_spares(taken_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tauranga_dre")
    colours = list(dict.fromkeys(list(UNITS.values()) + [OUTPUT_STAGE[1], OTHER_COLOUR, MACRO_COLOUR,
                                                          SPARE_COLOUR, FIX_COLOUR, "#000000"]))
    layers = {colour: layout.layer(index + 1, 0) for index, colour in enumerate(colours)}

    top.shapes(layers["#000000"]).insert(db.DBox(die[0], die[1], die[2], die[3]))
    islands = {}
    fixed = []
    for name, master, x, y, orient in placed:
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name in taken:
            fixed.append((x + width / 2, y + height / 2))
            continue
        if name.startswith("spare_"):
            island = "_".join(name.split("_")[:3])
            islands.setdefault(island, []).append((x + width / 2, y + height / 2))
            continue
        if master.startswith("fake"):
            colour = MACRO_COLOUR
        elif name.lstrip("\\").startswith(OUTPUT_STAGE[0]):
            colour = OUTPUT_STAGE[1]
        else:
            colour = UNITS.get(name.split(".")[0].lstrip("\\"), OTHER_COLOUR)
        top.shapes(layers[colour]).insert(db.DBox(x, y, x + width, y + height))
    for centres in islands.values():
        x = sum(c[0] for c in centres) / len(centres)
        y = sum(c[1] for c in centres) / len(centres)
        top.shapes(layers[SPARE_COLOUR]).insert(
            db.DBox(x - ISLAND_HALF_WIDTH, y - ISLAND_HALF_WIDTH, x + ISLAND_HALF_WIDTH, y + ISLAND_HALF_WIDTH))
    missing = taken - {name for name, *rest in placed}
    if missing:
        sys.exit(f"picture: the layout lacks the taken spares {sorted(missing)}")
    for x, y in fixed:
        top.shapes(layers[FIX_COLOUR]).insert(
            db.DBox(x - FIX_HALF_WIDTH, y - FIX_HALF_WIDTH, x + FIX_HALF_WIDTH, y + FIX_HALF_WIDTH))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for colour, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if colour != "#000000" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 900, 470)


if __name__ == "__main__":
    main(*sys.argv[1:4])
