"""Merged GDS of the abutted chip from the hardened masters and the top DEF"""

import argparse
import glob
import json
import os
import re
import tempfile
import time

import klayout.db as db

import chiplayout as chip


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = chip.read_text(path, "LEF")
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def platform_files(platform):
    """The technology LEF first, then the standard-cell LEFs, and the standard-cell GDS files."""
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
        glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    if len(lefs) < 2 or not gds_files:
        raise chip.JudgeError(f"no ASAP7 LEF or GDS under {platform}")
    return lefs, gds_files


def filtered_def(top_def, partitions):
    """The top DEF without the partitions, so that KLayout's reader draws only the
    top's own cells, pins and wires."""
    text = top_def["text"]

    def keep_components(match):
        kept = [s for s in chip.def_statements(text, "COMPONENTS") if s.split()[2] not in partitions.values()]
        return f"COMPONENTS {len(kept)} ;\n" + "".join(f"{s} ;\n" for s in kept) + "END COMPONENTS"

    def keep_nets(match):
        section = match.group(1)
        statements = chip.def_statements(text, section)
        kept = []
        for statement in statements:
            statement = re.sub(r"\(\s*(\S+)\s+\S+\s*\)",
                               lambda term: "" if term.group(1).replace("\\", "") in partitions else term.group(0),
                               statement.split("+", 1)[0]) + ("+" + statement.split("+", 1)[1] if "+" in statement else "")
            kept.append(statement)
        return f"{section} {len(kept)} ;\n" + "".join(f"{s} ;\n" for s in kept) + f"END {section}"

    text = re.sub(r"^\s*COMPONENTS\s+\d+\s*;.*?^\s*END\s+COMPONENTS", keep_components, text, flags=re.S | re.M)
    text = re.sub(r"^\s*(NETS|SPECIALNETS)\s+\d+\s*;.*?^\s*END\s+\1", keep_nets, text, flags=re.S | re.M)
    return text


def top_content(top_def, partitions, platform, lefs, gds_files, dbu):
    """The top's own cells, pins and wires, streamed by KLayout's DEF reader with the
    platform's layer map, each cell then filled from the platform GDS."""
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.dbu = dbu
    with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as handle:
        handle.write(filtered_def(top_def, partitions))
        path = handle.name
    try:
        layout.read(path, options)
    finally:
        os.unlink(path)
    top = layout.cell(top_def["design"])
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in gds_files:
        layout.read(path)
    for instance in top.each_inst():
        if instance.cell.is_empty():
            raise chip.JudgeError(f"top cell {instance.cell.name} has no layout in the platform GDS")
    return layout, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--master", action="append", required=True, help="NAME=DIR of a hardened master")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    top_def = chip.read_def(args.top_def)
    masters = dict(entry.split("=", 1) for entry in args.master)
    lefs, gds_files = platform_files(args.platform)
    cell_sizes = lef_sizes(lefs[1:])

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(top_def["design"])
    units = top_def["units"]
    die = [chip.scale(v, units, layout.dbu) for v in top_def["die"]]
    description = {"top": top_def["design"], "dbu": layout.dbu, "die": die, "instances": {},
                   "abutments": [], "masters": {}}

    # hardened masters, each copied once
    cells = {}
    for master, folder in masters.items():
        master_def = chip.read_def(os.path.join(folder, "6_final.def"))
        gds = os.path.join(folder, "6_final.gds")
        if not os.path.isfile(gds):
            raise chip.JudgeError(f"{gds} does not exist")
        source = db.Layout()
        source.read(gds)
        if abs(source.dbu - layout.dbu) > 1e-12:
            raise chip.JudgeError(f"{gds} has a database unit of {source.dbu} um, not {layout.dbu}")
        if not source.has_cell(master):
            raise chip.JudgeError(f"{gds} has no cell {master}")
        x0, y0, x1, y1 = [chip.scale(v, master_def["units"], layout.dbu) for v in master_def["die"]]
        cell = layout.create_cell(master)
        cell.copy_tree(source.cell(master))
        cells[master] = cell
        description["masters"][master] = {"folder": os.path.abspath(folder), "cell": cell.name,
                                          "origin": [x0, y0], "size": [x1 - x0, y1 - y0]}

    partitions = {}
    for component in top_def["components"]:
        name, master = component["name"], component["master"]
        x = chip.scale(component["x"], units, layout.dbu)
        y = chip.scale(component["y"], units, layout.dbu)
        if master in masters:
            info = description["masters"][master]
            width, height = info["size"]
            trans = chip.placement(component["orient"], x, y, width, height, info["origin"])
            top.insert(db.CellInstArray(cells[master].cell_index(), trans))
            placed = trans * db.Box(info["origin"][0], info["origin"][1],
                                    info["origin"][0] + width, info["origin"][1] + height)
            if placed != db.Box(x, y, x + width, y + height):
                raise chip.JudgeError(f"{name}: placed box {placed} is not the DEF's box at ({x}, {y})")
            description["instances"][name] = {"kind": "partition", "master": master, "cell": info["cell"],
                                              "orient": component["orient"], "trans": trans.to_s(),
                                              "box": [placed.left, placed.bottom, placed.right, placed.top]}
            partitions[name] = master
        elif master not in cell_sizes:
            raise chip.JudgeError(f"component {name} is a {master}, neither a given master nor an ASAP7 cell")

    # the top's own cells, pins and wires
    own = [c for c in top_def["components"] if c["name"] not in partitions]
    has_pins = bool(re.search(r"^\s*PINS\s+[1-9]", top_def["text"], re.M))
    if own or top_def["routed"] or has_pins:
        source, source_top = top_content(top_def, partitions, args.platform, lefs, gds_files, layout.dbu)
        top.copy_tree(source_top)
        for component in own:
            width, height = cell_sizes[component["master"]]
            x = chip.scale(component["x"], units, layout.dbu)
            y = chip.scale(component["y"], units, layout.dbu)
            description["instances"][component["name"]] = {
                "kind": "cell", "master": component["master"], "orient": component["orient"],
                "box": [x, y, x + round(width / layout.dbu), y + round(height / layout.dbu)]}

    # outline checks and abutments
    die_box = db.Box(*die)
    names = sorted(partitions)
    for name in names:
        placed = chip.box(description["instances"][name]["box"])
        if not die_box.contains(placed.p1) or not die_box.contains(placed.p2):
            raise chip.JudgeError(f"{name} at {placed} leaves the die {die_box}")
    for i, a in enumerate(names):
        box_a = chip.box(description["instances"][a]["box"])
        for b in names[i + 1:]:
            box_b = chip.box(description["instances"][b]["box"])
            common = box_a & box_b
            if common.empty():
                continue
            if common.width() > 0 and common.height() > 0:
                raise chip.JudgeError(f"{a} and {b} overlap in {common}")
            if common.width() == 0 and common.height() > 0:
                description["abutments"].append({"a": a, "b": b, "axis": "x", "at": common.left,
                                                 "lo": common.bottom, "hi": common.top})
            elif common.height() == 0 and common.width() > 0:
                description["abutments"].append({"a": a, "b": b, "axis": "y", "at": common.bottom,
                                                 "lo": common.left, "hi": common.right})

    os.makedirs(args.out, exist_ok=True)
    layout.write(os.path.join(args.out, "chip.gds"))
    with open(os.path.join(args.out, "chip.json"), "w") as handle:
        json.dump(description, handle, indent=1)
    cells_at_top = sum(1 for i in description["instances"].values() if i["kind"] == "cell")
    print(f"assembled {len(partitions)} partitions of {len(masters)} masters, {cells_at_top} top cells, "
          f"{len(description['abutments'])} abutments, in {time.time() - start:.1f} s")
    print(f"ASSEMBLY PASS {os.path.join(args.out, 'chip.gds')}")


if __name__ == "__main__":
    chip.run(main)
