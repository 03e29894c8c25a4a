# ----------------------------------------------------------------------------
# eco1_netlist.py : ECO 1 cells and connections on the frozen layout
# ----------------------------------------------------------------------------
# Usage: openroad -python -exit eco/eco1_netlist.py START.odb CONES.json OUT.odb REPORT
import json
import re
import sys

import odb

start_path, cones_path, out_path, report_path = sys.argv[1:5]
PREFIX = "eco1_"

db = odb.dbDatabase.create()
odb.read_db(db, start_path)
block = db.getChip().getBlock()
cones = json.load(open(cones_path))
report = open(report_path, "w")


def note(text):
    print(f"eco1_netlist: {text}")
    report.write(text + "\n")


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(re.sub(r"([\[\]])", r"\\\1", name))
    if inst is None:
        sys.exit(f"eco1_netlist: instance {name} is not in the layout")
    return inst


def is_load(iterm):
    return iterm.isInputSignal() or iterm.getIoType() == "INOUT"


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")]


# ============================================================================
# Cut points
# ============================================================================
# Every net outside the cones is a register, macro or port signal that the
# layout holds under the same name as the new netlist.
nets = {}
for net_name, cut in sorted(cones["cuts"].items()):
    if "port" in cut:
        bterm = block.findBTerm(cut["port"])
        if bterm is None:
            sys.exit(f"eco1_netlist: port {cut['port']} is not in the layout")
        net = bterm.getNet()
    else:
        iterm = find_inst(cut["instance"]).findITerm(cut["pin"])
        if iterm is None:
            sys.exit(f"eco1_netlist: {cut['instance']} has no pin {cut['pin']}")
        net = iterm.getNet()
        if net is None:
            net = odb.dbNet.create(block, f"{PREFIX}net_{len(nets)}")
            iterm.connect(net)
    nets[net_name] = net
note(f"{len(nets)} cut nets found in the layout")

# ============================================================================
# Registers
# ============================================================================
# The D pin of each changed register leaves its frozen net, which may still
# pass through hold buffers, and takes the output of its new cone.
old_nets = []
for target in cones["targets"]:
    register = find_inst(target["register"])
    d_pin = register.findITerm("D")
    old = d_pin.getNet()
    if old is None:
        sys.exit(f"eco1_netlist: {target['register']}/D is not connected")
    d_pin.disconnect()
    old_nets.append(old)
    if target["net"] in nets:
        sys.exit(f"eco1_netlist: the cone of {target['register']} is a bare cut net")
    net = odb.dbNet.create(block, f"{PREFIX}{target['register']}_d".replace("$", "_"))
    nets[target["net"]] = net
    d_pin.connect(net)

# ============================================================================
# New cells
# ============================================================================
new_insts = []
for cell in cones["cells"]:
    master = db.findMaster(cell["master"])
    if master is None:
        sys.exit(f"eco1_netlist: master {cell['master']} is not in the layout's libraries")
    inst = odb.dbInst.create(block, master, f"{PREFIX}{cell['name'].strip('_')}")
    if inst is None:
        sys.exit(f"eco1_netlist: cell {cell['name']} could not be created")
    new_insts.append(inst)
    for pin, net_name in cell["pins"].items():
        if net_name not in nets:
            nets[net_name] = odb.dbNet.create(block, f"{PREFIX}net_{len(nets)}")
        iterm = inst.findITerm(pin)
        if iterm is None:
            sys.exit(f"eco1_netlist: {cell['master']} has no pin {pin}")
        iterm.connect(nets[net_name])
note(f"{len(new_insts)} cells added")

# ============================================================================
# Frozen cells that drive nothing
# ============================================================================
# Starting from the registers' old D nets, a frozen cell is removed when no
# output of it has a load left, and its input nets are then looked at in turn.
# Registers, clock gates, macros and tie cells stay in any case.
def kept(inst):
    master = inst.getMaster()
    return (master.getType() != "CORE" or master.isSequential()
            or master.getName().startswith(("ICG", "TIE", "DFF", "SDF")))


def has_load(net):
    return any(is_load(iterm) for iterm in net.getITerms()) or len(net.getBTerms()) > 0


removed = []
emptied = set()
changed_nets = {net.getName() for net in old_nets}
changed_nets.update(nets[name].getName() for name in cones["cuts"])
pending = [net.getName() for net in old_nets]
while pending:
    net = block.findNet(pending.pop())
    if net is None or has_load(net):
        continue
    emptied.add(net.getName())
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    for inst in drivers:
        if kept(inst) or inst.getName().startswith(PREFIX):
            continue
        outputs = [iterm.getNet() for iterm in signal_iterms(inst)
                   if iterm.isOutputSignal() and iterm.getNet() is not None]
        if any(has_load(out) for out in outputs):
            continue
        emptied.update(out.getName() for out in outputs)
        inputs = [iterm.getNet().getName() for iterm in signal_iterms(inst)
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        removed.append((inst.getName(), inst.getMaster().getName()))
        odb.dbInst.destroy(inst)
        pending.extend(inputs)
        changed_nets.update(inputs)

# Nets left with no pin at all go too.
for name in sorted(emptied):
    net = block.findNet(name)
    if net is not None and not net.isSpecial() and len(net.getITerms()) == 0 and len(net.getBTerms()) == 0:
        odb.dbNet.destroy(net)

note(f"{len(removed)} frozen cells removed, driving nothing after the change")
with open(out_path.replace(".odb", "_removed.txt"), "w") as handle:
    for name, master in sorted(removed):
        handle.write(f"{name} {master}\n")

# Frozen nets that gained or lost a pin, for the route
with open(out_path.replace(".odb", "_nets.txt"), "w") as handle:
    for name in sorted(changed_nets):
        if block.findNet(name) is not None:
            handle.write(name + "\n")
note(f"{len(changed_nets)} frozen nets gained or lost a pin")

# ============================================================================
# Initial places
# ============================================================================
# Each new cell starts at the mean of the pins that it connects to, with the
# other new cells taken where they stand, and moves there twenty times over.
# The legalizer then takes it to the nearest free site.
def pin_location(iterm):
    found, x, y = iterm.getAvgXY()
    if found:
        return x, y
    return iterm.getInst().getLocation()


fixed_points = {}
for inst in new_insts:
    points = []
    for iterm in signal_iterms(inst):
        net = iterm.getNet()
        for other in net.getITerms():
            if not other.getInst().getName().startswith(PREFIX):
                points.append(pin_location(other))
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                box = pin.getBBox()
                points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    fixed_points[inst.getName()] = points

core = block.getCoreArea()
places = {}
for inst in new_insts:
    points = fixed_points[inst.getName()]
    if points:
        places[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    else:
        places[inst.getName()] = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)

for _ in range(20):
    for inst in new_insts:
        points = list(fixed_points[inst.getName()])
        for iterm in signal_iterms(inst):
            for other in iterm.getNet().getITerms():
                name = other.getInst().getName()
                if name.startswith(PREFIX) and name != inst.getName():
                    points.append(places[name])
        if points:
            places[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

for inst in new_insts:
    x, y = places[inst.getName()]
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")

masters = {}
for inst in new_insts:
    name = inst.getMaster().getName()
    masters[name] = masters.get(name, 0) + 1
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in new_insts)
dbu = block.getDbUnitsPerMicron()
note(f"new cell area {area / dbu / dbu:.1f} um2")

odb.write_db(db, out_path)
note(f"written {out_path}")
