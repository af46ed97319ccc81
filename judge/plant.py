"""Planted faults that the judges must catch"""

import argparse
import os
import re
import shutil

import klayout.db as db

import chiplayout as chip


def shift_pin(args):
    """Move one pin on an abutment along its edge, label and all, in a copy of its
    master's folder, so that every copy of the master carries the fault."""
    layout, top, description = chip.load_chip(args.chip)
    for abutment in description["abutments"]:
        for instance in (abutment["a"], abutment["b"]):
            info = description["instances"][instance]
            master = info["master"]
            cell = layout.cell(info["cell"])
            trans = db.Trans.from_s(info["trans"])
            for name, number in chip.METALS.items():
                text_layer = layout.find_layer(number, chip.LABEL)
                pin_layer = layout.find_layer(number, chip.PIN)
                if text_layer is None or pin_layer is None:
                    continue
                for label in cell.shapes(text_layer).each():
                    point = trans * (db.Point() + label.text_pos)
                    on_line = point.x if abutment["axis"] == "x" else point.y
                    if not label.is_text() or abs(on_line - abutment["at"]) > round(0.3 / layout.dbu):
                        continue
                    return move_pin(args, description, master, label.text_string, name, abutment)
    raise chip.JudgeError("no labelled pin lies on an abutment")


def move_pin(args, description, master, pin, layer_name, abutment):
    source = description["masters"][master]["folder"]
    folder = os.path.join(args.out, master)
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(source):
        if name.startswith("6_final.") and name != "6_final.gds":
            target = os.path.join(folder, name)
            if not os.path.lexists(target):
                os.symlink(os.path.join(source, name), target)
    layout = db.Layout()
    layout.read(os.path.join(source, "6_final.gds"))
    cell = layout.cell(master)
    number = chip.METALS[layer_name]
    step = round(args.shift / 1000 / layout.dbu)
    move = db.Trans(0, step) if abutment["axis"] == "x" else db.Trans(step, 0)
    labels = [s for s in cell.shapes(layout.find_layer(number, chip.LABEL)).each()
              if s.is_text() and s.text_string == pin]
    point = db.Point() + labels[0].text_pos
    pins = [s for s in cell.shapes(layout.find_layer(number, chip.PIN)).each() if s.bbox().contains(point)]
    if not pins:
        raise chip.JudgeError(f"label {pin} of {master} lies on no pin shape")
    for shape in pins + labels:
        shape.transform(move)
    layout.write(os.path.join(folder, "6_final.gds"))
    print(f"moved {master}/{pin} on {layer_name} by {args.shift:g} nm along its edge in {folder}")
    print(f"PLANTED {master}={folder} {pin}")


def spacing_wire(args):
    """A top-level wire drawn across an abutment, a few nm from a neighbor's pin."""
    layout, top, description = chip.load_chip(args.chip)
    dbu = layout.dbu
    for abutment in description["abutments"]:
        if abutment["axis"] != "x":
            continue
        for instance in (abutment["a"], abutment["b"]):
            info = description["instances"][instance]
            cell = layout.cell(info["cell"])
            trans = db.Trans.from_s(info["trans"])
            pin_layer = layout.find_layer(chip.METALS["M4"], chip.PIN)
            for shape in cell.shapes(pin_layer).each():
                pin = trans * shape.bbox()
                if pin.left <= abutment["at"] <= pin.right:
                    gap, width, reach = round(0.010 / dbu), round(0.024 / dbu), round(0.5 / dbu)
                    wire = db.Box(abutment["at"] - reach, pin.top + gap, abutment["at"] + reach,
                                  pin.top + gap + width)
                    top.shapes(layout.layer(chip.METALS["M4"], chip.DRAWN)).insert(wire)
                    os.makedirs(args.out, exist_ok=True)
                    layout.write(os.path.join(args.out, "chip.gds"))
                    shutil.copy(os.path.join(args.chip, "chip.json"), os.path.join(args.out, "chip.json"))
                    print(f"drew an M4 wire {wire.to_dtype(dbu)} across the {abutment['a']}/{abutment['b']} "
                          f"abutment, 10 nm from {instance}'s pin")
                    return
    raise chip.JudgeError("no M4 pin on a vertical abutment to draw beside")


def move_via(args):
    """Move the first V7 via of the top's special nets along its finger, in a copy of
    the top DEF, so that its cuts no longer sit flush in their hole of the M8 strap."""
    text = chip.read_text(args.top_def, "top DEF")
    vias = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS", text, re.S | re.M)
    names = [name for name, body in re.findall(r"-\s+(\S+)(.*?);", vias.group(1) if vias else "", re.S)
             if re.search(r"RECT\s+V7\b", body)]
    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;.*?^\s*END\s+SPECIALNETS", text, re.S | re.M)
    if not names or not section:
        raise chip.JudgeError(f"{args.top_def} has no V7 via in its special nets")
    pattern = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(" + "|".join(re.escape(name) for name in names) + r")\b"
    match = re.search(pattern, section.group(0))
    if not match:
        raise chip.JudgeError(f"{args.top_def} places none of its V7 vias {', '.join(names)}")
    x, y, name = int(match.group(1)), int(match.group(2)), match.group(3)
    units = chip.read_def(args.top_def)["units"]
    step = round(args.shift / 1000 * units)
    start = section.start() + match.start()
    text = text[:start] + f"( {x} {y + step} ) {name}" + text[section.start() + match.end():]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"moved via {name} at ({x / units}, {y / units}) by {args.shift:g} nm in y in {args.out}")


def swap_slot(args):
    """Swap two bits where a hop wire enters a partition's slot port, in a copy of the
    top netlist: a concatenation has its first two bits exchanged, a plain vector
    wire is reversed."""
    text = chip.read_text(args.top_v, "top netlist")
    widths = {name: (int(high), int(low)) for high, low, name in
              re.findall(r"wire\s+\[(\d+):(\d+)\]\s+([\w$]+)\s*;", text)}
    choices = []
    for match in re.finditer(r"\.([\w$]+)\s*\(\s*(\{[^}]*\}|[\w$]+)\s*\)", text):
        port, value = match.groups()
        if value.startswith("{"):
            bits = [bit.strip() for bit in value[1:-1].split(",")]
            if len(set(bits)) < 2 or any(bit.startswith("kft_") for bit in bits):
                continue
            replacement = "{" + ", ".join([bits[1], bits[0]] + bits[2:]) + "}"
        elif value in widths and widths[value][0] != widths[value][1]:
            high, low = widths[value]
            replacement = "{" + ", ".join(f"{value}[{i}]" for i in range(low, high + 1)) + "}"
        else:
            continue
        rank = (0 if re.search(r"_ft\d*_|_thru_", port) else 1 if "__" in value else 2)
        choices.append((rank, match.start(), match, port, replacement))
    if not choices:
        raise chip.JudgeError(f"{args.top_v} connects no vector to an instance port")
    rank, _, match, port, replacement = min(choices, key=lambda choice: choice[:2])
    text = text[:match.start()] + f".{port}({replacement})" + text[match.end():]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"port {port} now reads {replacement} in {args.out}")


def add_buffers(args):
    """A chain of buffers on one feedthrough exit of a master's netlist, enough to pass the area bar."""
    text = chip.read_text(args.netlist, "netlist")
    report = chip.read_text(args.area_report, "area report")
    total = float(re.search(r"standard-cell area\s+([\d.]+)", report).group(1))
    feed = float(re.search(r"feedthrough area\s+([\d.]+)", report).group(1))
    # each buffer (0.0729 um2) adds to the standard-cell area as well
    share = args.limit / 100
    count = max(10, int((share * total - feed) / (0.07290 * (1 - share))) + 2)
    match = re.search(r"\.Y\(\s*([\w$]*(_ft\d*_out|_thru_)[\w$]*(\[\d+\])?)\s*\)", text)
    if not match:
        raise chip.JudgeError(f"{args.netlist} has no buffer driving a feedthrough exit")
    port = match.group(1)
    text = text[:match.start()] + ".Y(plant_chain_0)" + text[match.end():]
    cells = [f" wire plant_chain_{i};" for i in range(count)]
    for i in range(count):
        out = f"plant_chain_{i + 1}" if i + 1 < count else port
        cells.append(f" BUFx2_ASAP7_75t_R plant_buffer_{i} (.A(plant_chain_{i}), .Y({out}));")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(cells) + "\n" + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"added {count} buffers before {port} in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="fault", required=True)
    misalign = sub.add_parser("misalign")
    misalign.add_argument("--chip", required=True)
    misalign.add_argument("--shift", type=float, default=96, help="nm along the edge")
    misalign.add_argument("--out", required=True)
    wire = sub.add_parser("wire")
    wire.add_argument("--chip", required=True)
    wire.add_argument("--out", required=True)
    via = sub.add_parser("via")
    via.add_argument("--top-def", required=True)
    via.add_argument("--shift", type=float, default=100, help="nm along y")
    via.add_argument("--out", required=True)
    swap = sub.add_parser("swap")
    swap.add_argument("--top-v", required=True)
    swap.add_argument("--out", required=True)
    buffers = sub.add_parser("buffers")
    buffers.add_argument("--netlist", required=True)
    buffers.add_argument("--area-report", required=True)
    buffers.add_argument("--limit", type=float, default=3.0)
    buffers.add_argument("--out", required=True)
    args = parser.parse_args()
    {"misalign": shift_pin, "wire": spacing_wire, "via": move_via, "swap": swap_slot,
     "buffers": add_buffers}[args.fault](args)


if __name__ == "__main__":
    chip.run(main)
