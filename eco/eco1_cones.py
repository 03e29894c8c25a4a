#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco1_cones.py : logic cones of the ECO registers in the new netlist
# ----------------------------------------------------------------------------
# Usage: eco1_cones.py NETLIST LIBERTY_DIR REGISTERS.txt OUT.json
#
# Each register that the ECO changes keeps its name. The combinational cone
# of its D input is taken from the resynthesized netlist of the patched RTL,
# back to register outputs, macro outputs and input ports, which the layout
# holds under the same instance and port names.

import gzip
import json
import re
import sys
from pathlib import Path

# ============================================================================
# Pin directions from the Liberty files
# ============================================================================
LIBERTY = [
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "fakeregfile_64x64.lib",
    "fakeram_256x64.lib",
]


def read_directions(lib_dir):
    directions = {}
    sequential = set()
    for name in LIBERTY:
        path = Path(lib_dir) / name
        opener = gzip.open if name.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
                if cell and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
    if not directions:
        sys.exit("eco1_cones: no Liberty cell read")
    return directions, sequential


# ============================================================================
# Netlist
# ============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[\d+(?::\d+)?\]|\d+'[bhd][0-9a-fA-FxzXZ_]+|[(),;.]|\S")


def net_name(tokens):
    return "".join(tokens).strip()


def read_netlist(path):
    text = Path(path).read_text()
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"eco1_cones: no module in {path}")
    inputs = set()
    cells = {}
    for statement in body.group(1).split(";\n"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("wire", "output", "inout"):
            continue
        if words[0] == "input":
            declared = words[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declared)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add(f"{name.strip()}[{bit}]")
            else:
                for name in declared.split(","):
                    inputs.add(name.strip())
            continue
        if words[0] == "assign":
            sys.exit(f"eco1_cones: assign statements are not expected: {statement[:80]}")
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            sys.exit(f"eco1_cones: unparsed statement: {statement[:80]}")
        master, name, ports = found.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for port in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\s])*?)\s*\)", ports):
            net = port.group(2).strip()
            if net.startswith("\\"):
                net = net[1:].strip()
            if net:
                pins[port.group(1)] = net
        cells[name] = {"master": master, "pins": pins}
    return inputs, cells


# ============================================================================
# Cones
# ============================================================================
def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco1_cones.py NETLIST LIBERTY_DIR REGISTERS.txt OUT.json")
    netlist, lib_dir, register_list, out_path = sys.argv[1:5]
    registers = [line.strip() for line in Path(register_list).read_text().splitlines()
                 if line.strip() and not line.startswith("#")]
    if not registers:
        sys.exit(f"eco1_cones: no register in {register_list}")
    directions, sequential = read_directions(lib_dir)
    inputs, cells = read_netlist(netlist)

    drivers = {}
    for name, cell in cells.items():
        pin_directions = directions.get(cell["master"])
        if pin_directions is None:
            sys.exit(f"eco1_cones: no Liberty view of {cell['master']} ({name})")
        for pin, net in cell["pins"].items():
            if pin not in pin_directions:
                sys.exit(f"eco1_cones: {cell['master']} has no pin {pin}")
            if pin_directions[pin] == "output":
                if net in drivers:
                    sys.exit(f"eco1_cones: net {net} has two drivers")
                drivers[net] = (name, pin)

    def combinational(master):
        return master not in sequential and not master.startswith("fake")

    cone = {}
    cuts = {}
    targets = []
    for register in registers:
        if register not in cells:
            sys.exit(f"eco1_cones: register {register} is not in {netlist}")
        d_net = cells[register]["pins"].get("D")
        if d_net is None:
            sys.exit(f"eco1_cones: register {register} has no D pin")
        targets.append({"register": register, "net": d_net})
        pending = [d_net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in drivers:
                driver, pin = drivers[net]
                master = cells[driver]["master"]
                if combinational(master):
                    cone[driver] = cells[driver]
                    for input_pin, input_net in cells[driver]["pins"].items():
                        if directions[master][input_pin] == "input":
                            pending.append(input_net)
                else:
                    cuts[net] = {"instance": driver, "pin": pin}
            elif net in inputs:
                cuts[net] = {"port": net}
            else:
                sys.exit(f"eco1_cones: net {net} has no driver")

    masters = {}
    for cell in cone.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    result = {
        "netlist": netlist,
        "targets": targets,
        "cells": [{"name": name, "master": cell["master"], "pins": cell["pins"]}
                  for name, cell in sorted(cone.items())],
        "cuts": cuts,
        "masters": dict(sorted(masters.items())),
    }
    Path(out_path).write_text(json.dumps(result, indent=1) + "\n")
    print(f"eco1_cones: {len(cone)} cells, {len(cuts)} cut nets, {len(targets)} registers")
    for register in registers:
        print(f"eco1_cones: register {register}")


if __name__ == "__main__":
    main()
