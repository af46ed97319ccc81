"""The flow's KLayout deck on everything the top DEF draws itself, over the partitions' M6 straps"""

import argparse
import os
import re
import tempfile
import time
from collections import Counter

import klayout.db as db

import assemble
import boundary_drc
import chiplayout as chip

M6 = chip.METALS["M6"]
TAP = "TAPCELL_ASAP7_75t_R"


def supply_straps(master, folder, platform, dbu):
    """M6 of the master's VDD and VSS, in the master's frame. The shapes come from the
    DEF, since its special nets name their net and the GDS does not, and every one of
    them must be in the GDS too, so that a stale DEF stops the judge."""
    path = os.path.join(folder, "6_final.def")
    text = chip.read_text(path, "DEF")
    for section in ("COMPONENTS", "PINS", "NETS", "GROUPS"):
        text = re.sub(rf"^\s*{section}\s+\d+\s*;.*?^\s*END\s+{section}\b", "", text, flags=re.S | re.M)
    supplies = [s for s in chip.def_statements(text, "SPECIALNETS") if re.search(r"\+\s*USE\s+(POWER|GROUND)\b", s)]
    if not supplies:
        raise chip.JudgeError(f"{path} has no power or ground special net")
    text = re.sub(r"^\s*SPECIALNETS\s+\d+\s*;.*?^\s*END\s+SPECIALNETS\b",
                  f"SPECIALNETS {len(supplies)} ;\n" + "".join(f"{s} ;\n" for s in supplies) + "END SPECIALNETS",
                  text, flags=re.S | re.M)

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.dbu = dbu
    with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as handle:
        handle.write(text)
        filtered = handle.name
    try:
        layout.read(filtered, options)
    finally:
        os.unlink(filtered)
    index = layout.find_layer(M6, chip.DRAWN)
    top = layout.top_cell()
    straps = db.Region(top.begin_shapes_rec(index)).merged() if index is not None else db.Region()
    if straps.is_empty():
        raise chip.JudgeError(f"{path} draws no supply M6")

    gds = db.Layout()
    gds.read(os.path.join(folder, "6_final.gds"))
    if not gds.has_cell(master):
        raise chip.JudgeError(f"{folder}/6_final.gds has no cell {master}")
    drawn = db.Region()
    for layer in (chip.DRAWN, chip.PIN):
        found = gds.find_layer(M6, layer)
        if found is not None:
            drawn.insert(gds.cell(master).begin_shapes_rec(found))
    missing = straps - drawn
    if not missing.is_empty():
        raise chip.JudgeError(f"{folder}: {missing.count()} supply M6 shapes of the DEF are not in the GDS, "
                              f"first at {missing.bbox().to_dtype(dbu)}")
    return straps


def part_boxes(parts):
    return sorted((box.left, box.bottom, box.right, box.top) for box in (part.bbox() for part in parts))


def same_place(first, second, tolerance):
    return len(first) == len(second) and all(
        abs(a - b) <= tolerance for one, other in zip(first, second) for a, b in zip(one, other))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--master", action="append", required=True, help="NAME=DIR of a hardened master")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                       "platforms", "asap7", "drc", "asap7.lydrc"))
    parser.add_argument("--reach", type=float, default=1.0,
                        help="partition straps within this distance (um) of the top's M6 or V6 are added")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    top_def = chip.read_def(args.top_def)
    masters = dict(entry.split("=", 1) for entry in args.master)
    for master, folder in masters.items():
        for name in ("6_final.def", "6_final.gds"):
            if not os.path.isfile(os.path.join(folder, name)):
                raise chip.JudgeError(f"{os.path.join(folder, name)} does not exist")
    lefs, gds_files = assemble.platform_files(args.platform)
    cell_sizes = assemble.lef_sizes(lefs[1:])
    dbu = 0.00025
    units = top_def["units"]
    partitions = {}
    for component in top_def["components"]:
        if component["master"] in masters:
            partitions[component["name"]] = component["master"]
        elif component["master"] not in cell_sizes:
            raise chip.JudgeError(f"component {component['name']} is a {component['master']}, "
                                  f"neither a given master nor an ASAP7 cell")
    work = os.path.splitext(os.path.abspath(args.out))[0]
    os.makedirs(work, exist_ok=True)

    # the top's own cells, pins and wires, as the assembly streams them
    layout, top = assemble.top_content(top_def, partitions, args.platform, lefs, gds_files, dbu)
    conductors = chip.conductor_layers(layout)

    def top_region(name):
        region = db.Region()
        for index in conductors.get(name, []):
            region.insert(top.begin_shapes_rec(index))
        return region

    # partition straps that the top's M6 and V6 land on or come near
    near = (top_region("M6") + top_region("V6")).sized(round(args.reach / dbu))
    frames = {}
    for master, folder in masters.items():
        master_def = chip.read_def(os.path.join(folder, "6_final.def"))
        x0, y0, x1, y1 = [chip.scale(v, master_def["units"], dbu) for v in master_def["die"]]
        frames[master] = ((x0, y0), (x1 - x0, y1 - y0), supply_straps(master, folder, args.platform, dbu))
    straps = db.Region()
    for component in top_def["components"]:
        if component["name"] not in partitions:
            continue
        origin, (width, height), shapes = frames[component["master"]]
        trans = chip.placement(component["orient"], chip.scale(component["x"], units, dbu),
                               chip.scale(component["y"], units, dbu), width, height, origin)
        straps.insert(shapes.transformed(trans))
    straps = straps.merged().interacting(near)
    strap_cell = layout.create_cell("partition_straps")
    strap_layer = layout.layer(M6, chip.DRAWN)
    strap_cell.shapes(strap_layer).insert(straps)

    # one flat layout for the deck, with pin shapes on the drawn datatype it reads
    flat = db.Layout()
    flat.dbu = dbu
    flat_top = flat.create_cell(top_def["design"])
    shape_count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == chip.DRAWN or (info.datatype == chip.PIN and info.layer in chip.LAYER_NAME):
            region = db.Region(top.begin_shapes_rec(index))
            shape_count += region.count()
            flat_top.shapes(flat.layer(info.layer, chip.DRAWN)).insert(region)
    flat_top.shapes(flat.layer(M6, chip.DRAWN)).insert(straps)
    flat_gds = os.path.join(work, "top.gds")
    flat.write(flat_gds)

    # each standard cell of the top alone beside a tap, for the cells' own markers
    cells = {}
    for instance in top.each_inst():
        if instance.cell.name in cell_sizes:
            cells.setdefault(instance.cell.name, instance.cell)
    reference = db.Layout()
    reference.dbu = dbu
    reference_top = reference.create_cell("reference")
    tap = cells.get(TAP)
    pitch = round(10.0 / dbu)
    placed = {}
    for number, name in enumerate(sorted(cells)):
        x = number * pitch
        cell = reference.create_cell(name)
        cell.copy_tree(cells[name])
        reference_top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
        if tap is not None:
            beside = reference.create_cell(f"{TAP}_beside_{name}")
            beside.copy_tree(tap)
            tap_width = round(cell_sizes[TAP][0] / dbu)
            reference_top.insert(db.CellInstArray(beside.cell_index(), db.Trans(x - tap_width, 0)))
        placed[name] = db.Trans(x, 0)
    reference_gds = os.path.join(work, "cells.gds")
    reference.write(reference_gds)

    # The two deck runs share the time allowed, less a margin, so that the judge
    # stops on its own time-out before the caller's and still says why.
    def remaining():
        return max(1, round(start + args.timeout - 10 - time.time()))

    reference_report = os.path.join(work, "cells.lyrdb")
    boundary_drc.run_deck(args.deck, reference_gds, reference_report, os.path.join(work, "cells.log"), remaining())
    _, reference_findings = boundary_drc.deck_findings(reference_report, dbu)
    report = os.path.join(work, "markers.lyrdb")
    boundary_drc.run_deck(args.deck, flat_gds, report, os.path.join(work, "deck.log"), remaining())
    categories, findings = boundary_drc.deck_findings(report, dbu)

    own_markers = {}
    for rule, kind, parts in reference_findings:
        extent = parts[0].bbox()
        for part in parts[1:]:
            extent += part.bbox()
        for name, trans in placed.items():
            box = trans * cells[name].bbox()
            if box.contains(extent.p1) and box.contains(extent.p2):
                local = [part.transformed(trans.inverted()) for part in parts]
                own_markers.setdefault(name, []).append((rule, kind, part_boxes(local)))

    def on_shapes(cell, indexes, part):
        probe = part.bbox().enlarged(2, 2)
        shapes = db.Region()
        for index in indexes:
            shapes.insert(cell.begin_shapes_rec_touching(index, probe))
        if shapes.is_empty():
            return False
        shapes = shapes.sized(1)
        if isinstance(part, db.Edge):
            return db.Edges([part]).inside_part(shapes).length() > 0
        return not (db.Region(part) & shapes).is_empty()

    # Every marker is the top's unless it repeats a standard cell's own marker at
    # that instance within 1 nm, or lies on the partition straps alone.
    tolerance = round(0.001 / dbu)
    top_markers, by_class = [], {"top": Counter(), "cells": Counter(), "straps": Counter()}
    for rule, kind, parts in findings:
        extent = parts[0].bbox()
        for part in parts[1:]:
            extent += part.bbox()
        owner = None
        for instance in top.each_touching_inst(extent):
            name = instance.cell.name
            if name not in own_markers:
                continue
            local = part_boxes([part.transformed(instance.trans.inverted()) for part in parts])
            if any(rule == own_rule and kind == own_kind and same_place(local, boxes, tolerance)
                   for own_rule, own_kind, boxes in own_markers[name]):
                owner = ("cells", f"{rule} in {name}")
                break
        if owner is None:
            numbers = boundary_drc.rule_layers(rule) or {layout.get_info(i).layer for i in layout.layer_indexes()}
            indexes = [i for i in layout.layer_indexes() if layout.get_info(i).layer in numbers and
                       layout.get_info(i).datatype in (chip.DRAWN, chip.PIN)]
            on_top = any(on_shapes(top, indexes, part) for part in parts)
            on_straps = M6 in numbers and any(on_shapes(strap_cell, [strap_layer], part) for part in parts)
            if on_straps and not on_top:
                owner = ("straps", rule)
            else:
                owner = ("top", rule)
                center = extent.center()
                top_markers.append(f"{rule}  at ({center.x * dbu:.3f}, {center.y * dbu:.3f})")
        by_class[owner[0]][owner[1]] += 1

    elapsed = time.time() - start
    lines = [f"# top DRC of {top_def['design']}: the flow's deck on {shape_count} top shapes and "
             f"{straps.count()} partition M6 straps, {elapsed:.0f} s",
             f"# deck {args.deck}, {len(categories)} rules", ""]
    lines += top_markers
    lines += ["", "markers on the top's own shapes, by rule:"]
    lines += [f"  {rule} {count}" for rule, count in sorted(by_class["top"].items())] or ["  none"]
    lines += ["markers of the standard cells' own layout (not judged here):"]
    lines += [f"  {rule} {count}" for rule, count in sorted(by_class["cells"].items())] or ["  none"]
    lines += ["markers among the partition straps alone (the masters' own, not judged here):"]
    lines += [f"  {rule} {count}" for rule, count in sorted(by_class["straps"].items())] or ["  none"]
    lines += ["", f"top markers {len(top_markers)}", f"TOP DRC {'PASS' if not top_markers else 'FAIL'}"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-2:]))
    raise SystemExit(1 if top_markers else 0)


if __name__ == "__main__":
    chip.run(main)
