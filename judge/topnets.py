"""Bit-level nets of a top netlist, read by Yosys with the masters as black boxes"""

import glob
import json
import os
import subprocess

import chiplayout as chip


def liberty_files(platform, corner="SS"):
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found += sorted(glob.glob(os.path.join(platform, "lib", "NLDM",
                                                   f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*")))[:1]
    if len(found) != 15:
        raise chip.JudgeError(f"expected 15 ASAP7 {corner} Liberty files under {platform}, found {len(found)}")
    return found


def bit_names(name, port):
    bits = port["bits"]
    if len(bits) == 1 and "offset" not in port:
        return [name]
    offset = port.get("offset", 0)
    if port.get("upto"):
        return [f"{name}[{offset + len(bits) - 1 - i}]" for i in range(len(bits))]
    return [f"{name}[{offset + i}]" for i in range(len(bits))]


def read(top_v, module, master_netlists, platform, work):
    """Nets of the top: a list of {name, members, ports}, where a member is
    (instance, master, pin bit, direction) and ports are the chip ports on the net."""
    script = [f"read_verilog -lib {path}" for path in master_netlists]
    script += [f"read_liberty -lib {path}" for path in liberty_files(platform)]
    script += [f"read_verilog {top_v}", f"hierarchy -check -top {module}", f"write_json {work}/top.json"]
    with open(os.path.join(work, "top.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", os.path.join(work, "top.ys")], capture_output=True, text=True,
                            timeout=600)
    if result.returncode:
        raise chip.JudgeError(f"Yosys could not read {top_v}: {result.stderr.strip()[-400:]}")
    with open(os.path.join(work, "top.json")) as handle:
        design = json.load(handle)
    modules = design["modules"]
    if module not in modules:
        raise chip.JudgeError(f"{top_v} has no module {module}")
    top = modules[module]
    nets = {}

    def net(bit):
        return nets.setdefault(bit, {"name": None, "members": [], "ports": []})

    for name, port in top["ports"].items():
        for bit, label in zip(port["bits"], bit_names(name, port)):
            if isinstance(bit, int):
                net(bit)["ports"].append((label, port["direction"]))
    for instance, cell in top["cells"].items():
        definition = modules.get(cell["type"])
        if definition is None:
            raise chip.JudgeError(f"{instance} is a {cell['type']}, which no netlist or Liberty file defines")
        for pin, bits in cell["connections"].items():
            port = definition["ports"][pin]
            for bit, label in zip(bits, bit_names(pin, port)):
                if isinstance(bit, int):
                    net(bit)["members"].append((instance, cell["type"], label, port["direction"]))
    for name, entry in top["netnames"].items():
        for i, bit in enumerate(entry["bits"]):
            if isinstance(bit, int) and bit in nets:
                label = name if len(entry["bits"]) == 1 else f"{name}[{entry.get('offset', 0) + i}]"
                current = nets[bit]["name"]
                if current is None or (entry.get("hide_name") == 0 and current.startswith("$")):
                    nets[bit]["name"] = label
    return [entry for _, entry in sorted(nets.items())]
