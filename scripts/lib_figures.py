# ----------------------------------------------------------------------------
# lib_figures.py : boundary figures of the block's Liberty views
# ----------------------------------------------------------------------------
# Usage: python3 scripts/lib_figures.py VIEWS_DIR
import fnmatch
import re
import sys

load_ff = 10.0

clocks = ["mc_clk", "trc_clk", "apb_clk"]
capacitance_pins = ["mc_clk", "trc_clk", "apb_clk", "scan_clk", "scan_mode"]

input_groups = [
    ("command inputs", ["cmd0_*", "cmd1_*"]),
    ("m_axis_tready", ["m_axis_tready"]),
    ("APB inputs", ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*"]),
]

output_groups = [
    ("trig_out", ["trig_out*"]),
    ("m_axis outputs", ["m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast"]),
    ("APB outputs", ["apb_prdata*", "apb_pready", "apb_pslverr"]),
]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


# Pins with their capacitance and timing groups
def read_pins(path):
    pins = {}
    stack = []
    pin = None
    timing = None
    table = None
    for line in open(path):
        text = line.strip()
        header = re.match(r"(\w+)\s*\((.*)\)\s*\{", text)
        if header:
            kind = header.group(1)
            argument = header.group(2).strip('"')
            stack.append(kind)
            if kind == "pin":
                pin = {"name": argument, "capacitance": None, "timing": []}
                pins[argument] = pin
            elif kind == "timing" and pin is not None:
                timing = {"related_pin": None, "timing_type": None, "tables": {}}
                pin["timing"].append(timing)
            elif timing is not None:
                table = {"index": [], "values": []}
                timing["tables"][kind] = table
            continue
        if text.startswith("}"):
            kind = stack.pop() if stack else None
            if kind == "pin":
                pin = None
            elif kind == "timing":
                timing = None
            else:
                table = None
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?", text)
        if attribute and pin is not None:
            key, value = attribute.group(1), attribute.group(2).strip()
            if timing is None and key == "capacitance":
                pin["capacitance"] = float(value)
            elif timing is not None and key in ("related_pin", "timing_type"):
                timing[key] = value
            continue
        if table is not None and text.startswith("index_1"):
            table["index"] = numbers(text[len("index_1"):])
        elif table is not None and text.startswith("values"):
            table["values"] = numbers(text[len("values"):])
    return pins


def at_load(table, load):
    index = table["index"]
    values = table["values"]
    if not index:
        return values[0]
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if low <= load <= high:
            share = (load - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    raise SystemExit(f"lib_figures: load {load} outside the table")


def members(pins, patterns):
    names = [name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    return [pins[name] for name in names if pins[name]["timing"]]


def arcs(pin, timing_type):
    return [timing for timing in pin["timing"] if timing["timing_type"] == timing_type]


def corner_figures(path):
    pins = read_pins(path)
    figures = {}

    for clock in clocks:
        for kind in ("min", "max"):
            found = arcs(pins[clock], f"{kind}_clock_tree_path")
            if len(found) != 1:
                raise SystemExit(f"lib_figures: {clock} has {len(found)} {kind}_clock_tree_path arcs")
            figures[f"{clock} {kind}_clock_tree_path rise"] = found[0]["tables"]["cell_rise"]["values"][0]

    for name in capacitance_pins:
        figures[f"{name} capacitance fF"] = pins[name]["capacitance"]

    # Worst bit of each input group, rising clock edge
    for label, patterns in input_groups:
        group = members(pins, patterns)
        if not group:
            raise SystemExit(f"lib_figures: no timed pin in {label}")
        for kind in ("setup", "hold"):
            values = []
            for pin in group:
                for timing in arcs(pin, f"{kind}_rising"):
                    for table in timing["tables"].values():
                        values.append(table["values"][0])
            figures[f"{label} {kind} bits={len(group)}"] = max(values)

    # Clock to output over bits and both output edges
    for label, patterns in output_groups:
        group = members(pins, patterns)
        if not group:
            raise SystemExit(f"lib_figures: no timed pin in {label}")
        values = []
        for pin in group:
            for timing in arcs(pin, "rising_edge"):
                for edge in ("cell_rise", "cell_fall"):
                    values.append(at_load(timing["tables"][edge], load_ff))
        figures[f"{label} clock to output bits={len(group)}"] = (min(values), max(values))
    return figures


views = sys.argv[1]
corners = {corner: corner_figures(f"{views}/ammolite_dte_{corner}.lib") for corner in ("ss", "ff")}
for key in corners["ss"]:
    row = []
    for corner in ("ss", "ff"):
        value = corners[corner][key]
        if isinstance(value, tuple):
            row.append(f"{value[0]:.1f} to {value[1]:.1f}")
        else:
            row.append(f"{value:.2f}")
    print(f"{key:48s}  {row[0]:>16s}  {row[1]:>16s}")
