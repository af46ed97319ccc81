# Picture of the assembled chip from the masters' cell boxes and the top DEF (klayout -zz -r)
import re
import pya

folder, top_def, image = source_folder, source_def, target_image
layout = pya.Layout()
layout.dbu = 0.001
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "cell", "feed", "macro", "pin"], 1)}
masters = {}

def master_cell(name):
    if name in masters:
        return masters[name]
    cell = layout.create_cell(name)
    size = None
    with open(f"{folder}/{name}.cells.txt") as stream:
        for line in stream:
            kind, *values = line.split()
            values = [int(value) for value in values]
            if kind == "die":
                size = values
                cell.shapes(layers["die"]).insert(pya.Box(0, 0, *values))
            else:
                cell.shapes(layers[kind]).insert(pya.Box(*values))
    masters[name] = (cell, size)
    return masters[name]

top = layout.create_cell("chip")
text = open(top_def).read()
die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)", text).groups()]
top.shapes(layers["die"]).insert(pya.Box(*die))
components = re.search(r"COMPONENTS.*?END COMPONENTS", text, re.S).group(0)
for inst, master, x, y, orient in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    cell, (width, height) = master_cell(master)
    x, y = int(x), int(y)
    trans = {"N": pya.Trans(0, False, x, y), "FN": pya.Trans(2, True, x + width, y),
             "FS": pya.Trans(0, True, x, y + height), "S": pya.Trans(2, False, x + width, y + height)}[orient]
    top.insert(pya.CellInstArray(cell.cell_index(), trans))
layout.write(f"{folder}/assembly.gds")

view = pya.LayoutView()
view.load_layout(f"{folder}/assembly.gds", True)
view.max_hier()
colors = {1: 0x404040, 2: 0x6fa8dc, 3: 0xe06666, 4: 0x93c47d, 5: 0xf1c232}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    number = properties.source_layer
    if number in colors:
        properties.fill_color = colors[number]
        properties.frame_color = colors[number]
        properties.dither_pattern = 0 if number in (3, 4, 5) else 1
        view.set_layer_properties(iterator, properties)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(image, 1200, 680)
