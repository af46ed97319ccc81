"""DRC markers across partition boundaries: the flow's KLayout deck on windows of the
merged GDS, each marker counted only when its shapes belong to two owners"""

import argparse
import os
import re
import subprocess
import time
from collections import Counter

import klayout.db as db
import klayout.rdb as rdb

import chiplayout as chip


def deck_copy(source, path):
    """The deck's text in flat mode on one core, without its tiles of 1 mm on 8 cores,
    and with an end marker that proves it finished. The window layout is flat, and
    markers of the deep mode would come back in the frames of the cells. Tiles of a
    size that suits narrow windows cost more than they save."""
    text = chip.read_text(source, "DRC deck")
    body = re.search(r"<text>(.*)</text>", text, re.S)
    if not body:
        raise chip.JudgeError(f"{source} has no deck text")
    deck = body.group(1).replace("&lt;", "<").replace("&gt;", ">").replace("&amp;", "&").replace("&quot;", '"')
    for name in ("deep", "verbose", "tiles", "threads", "tile_borders"):
        deck, count = re.subn(rf"^[ \t]*{name}\b.*$", "", deck, flags=re.M)
        if not count:
            raise chip.JudgeError(f"{source} has no {name} setting to remove")
    deck += '\nputs "DECK FINISHED"\n'
    with open(path, "w") as handle:
        handle.write(deck)


def rule_name(category):
    """The deck leaves one rule unnamed (M1.S.2) and runs a few names into their text."""
    name = category.split(" :")[0].strip() or "M1.S.2"
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def rule_layers(rule):
    """GDS layers that a rule's name refers to, for the owner of each edge."""
    names = {"WELL": 1, "FIN": 2, "GATE": 7, "GCUT": 10, "ACTIVE": 11, "NSELECT": 12, "PSELECT": 13,
             "LIG": 16, "LISD": 17, "V0": 18, "SDT": 88, "SRAM": 99, "LVT": 98, "SLVT": 97, "PAD": 96}
    found = set()
    for token in re.split(r"[.\s:]+", rule.upper()):
        if token in chip.METALS:
            found.add(chip.METALS[token])
        elif token in chip.VIAS:
            found.add(chip.VIAS[token])
        elif token in names:
            found.add(names[token])
    return found


def marker_parts(value, dbu):
    """A marker's edges or polygon, in database units."""
    scale = db.DCplxTrans(1 / dbu)
    if value.is_edge_pair():
        pair = value.edge_pair().transformed(scale).to_itype(1)
        return "pair", [pair.first, pair.second]
    if value.is_edge():
        return "edges", [value.edge().transformed(scale).to_itype(1)]
    if value.is_polygon():
        return "polygon", [value.polygon().transformed(scale).to_itype(1)]
    if value.is_box():
        return "polygon", [db.Polygon(value.box().transformed(scale).to_itype(1))]
    return None, []


def facing_pairs(edges, reach):
    """Index pairs of parallel, opposed edges whose projections overlap within reach,
    each edge with its nearest partners; an edge with none stands alone (partner None)."""
    buckets = {}
    for index, edge in enumerate(edges):
        box = edge.bbox().enlarged(reach, reach)
        for x in range(box.left // reach, box.right // reach + 1):
            for y in range(box.bottom // reach, box.top // reach + 1):
                buckets.setdefault((x, y), []).append(index)
    pairs = set()
    for index, edge in enumerate(edges):
        box = edge.bbox()
        near = {other for x in range(box.left // reach, box.right // reach + 1)
                for y in range(box.bottom // reach, box.top // reach + 1)
                for other in buckets.get((x, y), []) if other != index}
        best, partners = None, []
        for other in near:
            candidate = edges[other]
            if edge.dx() * candidate.dx() + edge.dy() * candidate.dy() >= 0:
                continue
            if edge.dy() == 0 and candidate.dy() == 0:
                overlap = min(max(edge.x1, edge.x2), max(candidate.x1, candidate.x2)) - \
                    max(min(edge.x1, edge.x2), min(candidate.x1, candidate.x2))
                distance = abs(edge.y1 - candidate.y1)
            elif edge.dx() == 0 and candidate.dx() == 0:
                overlap = min(max(edge.y1, edge.y2), max(candidate.y1, candidate.y2)) - \
                    max(min(edge.y1, edge.y2), min(candidate.y1, candidate.y2))
                distance = abs(edge.x1 - candidate.x1)
            else:
                continue
            if overlap < 0 or distance > reach:
                continue
            if best is None or distance < best:
                best, partners = distance, [other]
            elif distance == best:
                partners.append(other)
        if partners:
            pairs.update((min(index, other), max(index, other)) for other in partners)
        else:
            pairs.add((index, None))
    return sorted(pairs, key=lambda pair: (pair[0], -1 if pair[1] is None else pair[1]))


def run_deck(source, gds, report, log, timeout):
    """The flow's deck, unchanged but for its settings, on one GDS. A crash, a time-out
    or a run without its end marker stops the judge."""
    deck = os.path.join(os.path.dirname(report), "deck.drc")
    deck_copy(source, deck)
    if os.path.exists(report):
        os.remove(report)
    try:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}",
                                 "-rd", f"report_file={report}"], capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise chip.JudgeError(f"the deck did not finish in {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode or "DECK FINISHED" not in result.stdout + result.stderr or not os.path.exists(report):
        raise chip.JudgeError(f"the deck failed (exit {result.returncode}); see {log}")


def deck_findings(report, dbu):
    """Rule categories of a deck's report, and its markers as (rule, kind, parts).
    Spacing rules that the deck writes as loose edges are paired again with the
    facing edge of the same rule, so that each side keeps its own owner."""
    markers = rdb.ReportDatabase("")
    markers.load(report)
    categories = {category.rdb_id(): category.name() for category in markers.each_category()}
    if not categories:
        raise chip.JudgeError(f"{report} has no rule category, so the deck did not run")
    found = {}
    for item in markers.each_item():
        rule = rule_name(categories.get(item.category_id(), "?"))
        for value in item.each_value():
            kind, parts = marker_parts(value, dbu)
            if kind:
                found.setdefault(rule, []).append((kind, parts))
    reach = round(1.0 / dbu)
    findings = []
    for rule, entries in found.items():
        loose = [parts[0] for kind, parts in entries if kind == "edges"]
        findings += [(rule, kind, parts) for kind, parts in entries if kind != "edges"]
        for first, second in facing_pairs(loose, reach):
            findings.append((rule, "pair", [loose[first], loose[second]] if second is not None else [loose[first]]))
    return categories, findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chip", required=True, help="folder of chip.gds and chip.json")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                       "platforms", "asap7", "drc", "asap7.lydrc"))
    parser.add_argument("--band", type=float, default=2.0, help="half-width (um) of the window at each abutment")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    layout, top, description = chip.load_chip(args.chip)
    dbu = layout.dbu
    work = os.path.splitext(os.path.abspath(args.out))[0]
    os.makedirs(work, exist_ok=True)
    band = round(args.band / dbu)
    boxes = chip.windows(description, band)
    if not boxes:
        raise chip.JudgeError("the chip has no abutment and no top area to check")

    # window layout: every drawn shape near a boundary, whole, so that no cut edge
    # reads as a fault, with pin shapes moved onto the drawn datatype that the deck reads
    by_layer = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == chip.DRAWN or (info.datatype == chip.PIN and info.layer in chip.LAYER_NAME):
            by_layer.setdefault(info.layer, []).append(index)
    window = db.Layout()
    window.dbu = dbu
    window_top = window.create_cell(description["top"])
    owners = chip.owners(description)
    owned = {owner: {} for owner in owners}
    for number, indexes in by_layer.items():
        region = db.Region()
        for part in boxes:
            for index in indexes:
                region.insert(top.begin_shapes_rec_touching(index, part))
        window_top.shapes(window.layer(number, 0)).insert(region)
        for owner in owners:
            owned[owner][number] = chip.owner_shapes(layout, top, description, owner, indexes, boxes).merged()
    window_gds = os.path.join(work, "window.gds")
    window.write(window_gds)

    # the flow's deck, unchanged but for its settings
    report = os.path.join(work, "markers.lyrdb")
    run_deck(args.deck, window_gds, report, os.path.join(work, "deck.log"), args.timeout)
    categories, findings = deck_findings(report, dbu)

    # owner areas: each partition's outline, and the top everywhere
    areas = {owner: chip.box(description["instances"][owner]["box"]).enlarged(1, 1)
             for owner in owners if owner != "top"}
    interiors = {owner: area.enlarged(-2, -2) for owner, area in areas.items()}
    all_layers = sorted(by_layer)

    def owned_by(part, layers, whole):
        """Owners with own shapes under the part of a marker inside their outline: all
        of that part (whole) or some of it. The edges of a pair need all of it, since
        an edge on an abutment touches both sides."""
        found = set()
        probe = part.bbox().enlarged(2, 2)
        for owner in owners:
            if owner != "top" and not areas[owner].overlaps(probe):
                continue
            shapes = db.Region()
            for number in layers:
                shapes += owned[owner].get(number, db.Region()) & db.Region(probe)
            if shapes.is_empty():
                continue
            shapes = shapes.sized(1)
            if isinstance(part, db.Edge):
                piece = db.Edges([part])
                if owner != "top":
                    piece = piece.inside_part(db.Region(areas[owner]))
                if piece.is_empty() or piece.length() == 0:
                    continue
                outside = piece.outside_part(shapes).length()
                if outside == 0 or (not whole and outside < piece.length()):
                    found.add(owner)
            else:
                piece = db.Region(part)
                if owner != "top":
                    piece &= db.Region(areas[owner])
                if piece.is_empty():
                    continue
                if (piece - shapes).is_empty() or (not whole and not (piece & shapes).is_empty()):
                    found.add(owner)
        return found

    def covering(part, layers, whole):
        found = owned_by(part, layers, whole)
        if not found and whole:
            found = owned_by(part, layers, False)
        if not found:
            found = {owner for owner, area in areas.items() if area.overlaps(part.bbox())} or {"top"}
        return found

    counted, own, per_rule, own_rule = [], Counter(), Counter(), Counter()
    for rule, kind, parts in findings:
        extent = parts[0].bbox()
        for part in parts[1:]:
            extent += part.bbox()
        inside = [owner for owner, interior in interiors.items() if interior.contains(extent.p1)
                  and interior.contains(extent.p2)]
        layers = rule_layers(rule) or all_layers
        if inside and not any(not owned["top"].get(n, db.Region()).interacting(
                db.Region(extent.enlarged(2, 2))).is_empty() for n in layers):
            own[inside[0]] += 1
            own_rule[rule] += 1
            continue
        sets = [covering(part, layers, len(parts) == 2) for part in parts]
        if len(sets) == 2:
            boundary = not (sets[0] & sets[1])
        else:
            boundary = len(sets[0]) > 1
        if boundary:
            involved = sorted(set.union(*sets))
            center = extent.center()
            counted.append(f"{rule}  at ({center.x * dbu:.3f}, {center.y * dbu:.3f})  between "
                           f"{' and '.join(involved)}")
            per_rule[rule] += 1
        else:
            own[sorted(set.union(*sets))[0]] += 1
            own_rule[rule] += 1

    lines = [f"# boundary DRC of {description['top']}: the flow's deck on {len(boxes)} windows, "
             f"{args.band} um either side of every abutment and around the top's area, {time.time() - start:.0f} s",
             f"# deck {args.deck}, {len(categories)} rules", ""]
    lines += counted
    lines += ["", "markers across boundaries, by rule:"]
    lines += [f"  {rule} {count}" for rule, count in sorted(per_rule.items())] or ["  none"]
    lines += ["markers among one owner's own shapes (not judged here):"]
    lines += [f"  {owner} {count}" for owner, count in sorted(own.items())] or ["  none"]
    lines += ["  by rule: " + ", ".join(f"{rule} {count}" for rule, count in sorted(own_rule.items()))]
    lines += ["", f"boundary markers {len(counted)}", f"BOUNDARY DRC {'PASS' if not counted else 'FAIL'}"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-2:]))
    raise SystemExit(1 if counted else 0)


if __name__ == "__main__":
    chip.run(main)
