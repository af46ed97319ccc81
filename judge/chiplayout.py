"""Reading of DEF headers, the ASAP7 layer map and the assembled chip, shared by the layout judges"""

import json
import os
import re
import sys
import traceback

import klayout.db as db

# ASAP7 GDS layers as the flow streams them: drawn shapes on datatype 0,
# pin shapes on 251 and pin labels (texts) on 2
METALS = {f"M{n}": n * 10 for n in range(3, 10)} | {"M1": 19, "M2": 20}
VIAS = {"V1": 21} | {f"V{n}": n * 10 + 5 for n in range(2, 10)}
VIA_STACK = [("M1", "V1", "M2")] + [(f"M{n}", f"V{n}", f"M{n + 1}") for n in range(2, 9)]
DRAWN, PIN, LABEL = 0, 251, 2
LAYER_NAME = {number: name for name, number in (METALS | VIAS).items()}


class JudgeError(Exception):
    pass


def fail(message):
    """Stop a judge that cannot run, with exit status 2."""
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def run(main):
    """A judge's main: a known fault of its input or any crash is status 2, never a verdict."""
    try:
        main()
    except JudgeError as error:
        fail(error)
    except Exception:
        traceback.print_exc()
        fail("the judge crashed")


def read_text(path, what):
    if not os.path.isfile(path):
        raise JudgeError(f"{what} {path} does not exist")
    with open(path) as handle:
        return handle.read()


def def_statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    """Units, die area and placed components of a DEF file."""
    text = read_text(path, "DEF")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not units or not die or not design:
        raise JudgeError(f"{path} lacks DESIGN, UNITS or a rectangular DIEAREA")
    components = []
    for statement in def_statements(text, "COMPONENTS"):
        tokens = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not place:
            raise JudgeError(f"{path}: component {tokens[1]} is not placed")
        components.append({"name": tokens[1].replace("\\", ""), "master": tokens[2],
                           "x": int(place.group(2)), "y": int(place.group(3)), "orient": place.group(4)})
    routed = bool(re.search(r"\+\s*(ROUTED|FIXED|COVER)\s+M\d", "\n".join(
        def_statements(text, "NETS") + def_statements(text, "SPECIALNETS"))))
    return {"design": design.group(1), "units": int(units.group(1)),
            "die": [int(v) for v in die.groups()], "components": components,
            "routed": routed, "text": text}


def scale(value, def_units, dbu):
    """DEF units to layout database units."""
    exact = value / def_units / dbu
    if abs(exact - round(exact)) > 1e-6:
        raise JudgeError(f"{value} DEF units at {def_units} per um is off the {dbu} um grid")
    return round(exact)


def placement(orient, x, y, width, height, origin):
    """Transformation of a master whose frame has its die's lower-left at origin,
    placed by its DEF location (x, y), the lower-left of the placed box."""
    x0, y0 = origin
    if orient == "N":
        return db.Trans(db.Trans.R0, x - x0, y - y0)
    if orient == "FN":
        return db.Trans(db.Trans.M90, x + width + x0, y - y0)
    if orient == "FS":
        return db.Trans(db.Trans.M0, x - x0, y + height + y0)
    if orient == "S":
        return db.Trans(db.Trans.R180, x + width + x0, y + height + y0)
    raise JudgeError(f"orientation {orient} turns the instance by 90 degrees")


def conductor_layers(layout):
    """Layer indexes per metal and via name, drawn and pin datatypes together."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = LAYER_NAME.get(info.layer)
        if name and info.datatype in (DRAWN, PIN):
            found.setdefault(name, []).append(index)
    return found


def load_chip(folder):
    """The merged GDS and its description, as written by assemble.py."""
    description = json.loads(read_text(os.path.join(folder, "chip.json"), "chip description"))
    layout = db.Layout()
    layout.read(os.path.join(folder, "chip.gds"))
    top = layout.cell(description["top"])
    if top is None:
        raise JudgeError(f"chip.gds has no cell {description['top']}")
    return layout, top, description


def box(values):
    return db.Box(*values)


def partition_region(description):
    region = db.Region()
    for instance in description["instances"].values():
        if instance["kind"] == "partition":
            region.insert(box(instance["box"]))
    return region.merged()


def top_area(description):
    """The die outside every partition: tie strips and any gap."""
    return db.Region(box(description["die"])) - partition_region(description)


def windows(description, band):
    """Boxes of half-width band (dbu) around every abutment, and the top's own area
    grown by band into the partitions."""
    boxes = []
    for abutment in description["abutments"]:
        at, lo, hi = abutment["at"], abutment["lo"], abutment["hi"]
        if abutment["axis"] == "x":
            boxes.append(db.Box(at - band, lo - band, at + band, hi + band))
        else:
            boxes.append(db.Box(lo - band, at - band, hi + band, at + band))
    for polygon in top_area(description).sized(band).each():
        boxes += [piece.bbox() for piece in polygon.decompose_trapezoids()]
    return boxes


def owners(description):
    """Partition instances, then the top, which holds its own shapes and its cells."""
    return [name for name, instance in description["instances"].items()
            if instance["kind"] == "partition"] + ["top"]


def owner_shapes(layout, top, description, owner, indexes, boxes):
    """Every shape of one owner on the layers that touches a box, whole, in chip
    coordinates, so that no cut edge reads as a fault."""
    region = db.Region()
    if owner == "top":
        partitions = [layout.cell(instance["cell"]).cell_index()
                      for instance in description["instances"].values() if instance["kind"] == "partition"]
        for index in indexes:
            for part in boxes:
                shapes = top.begin_shapes_rec_touching(index, part)
                shapes.unselect_cells(partitions)
                region.insert(shapes)
        return region
    instance = description["instances"][owner]
    cell = layout.cell(instance["cell"])
    trans = db.Trans.from_s(instance["trans"])
    inverse = trans.inverted()
    for index in indexes:
        for part in boxes:
            local = inverse * part
            if local.overlaps(cell.bbox()) or local.touches(cell.bbox()):
                region.insert(db.Region(cell.begin_shapes_rec_touching(index, local)).transformed(trans))
    return region
