# Functional ECO on the frozen routed database
#
# Run by eco/eco1.sh as
#   openroad -python -no_init -threads N eco/apply.py FROZEN.odb CONES.json OUT_DIR
# It copies the cones of eco/find_changes.py into the database, sweeps the
# gates that no longer drive anything, places the new cells with every other
# cell locked, takes the wires off every net whose pins changed and leaves
# OUT_DIR/pseq_unrouted.odb for flow/eco_route.sh (route_mode kept).

import json
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Library  # noqa: E402

frozen_db, cones_path, out_dir = sys.argv[1:4]
os.makedirs(out_dir, exist_ok=True)
for stale in ("pseq.odb", "pseq_unrouted.odb", "route_mode", "drc.rpt", "antenna.rpt", "pseq_failed.odb"):
    if os.path.exists(f"{out_dir}/{stale}"):
        os.remove(f"{out_dir}/{stale}")
for name in os.listdir(out_dir):
    if name.startswith(("retry_pins_", "route_")) and name.endswith((".txt", ".log")):
        os.remove(f"{out_dir}/{name}")

tech = Tech()
design = Design(tech)
design.readDb(frozen_db)
block = design.getBlock()
db = block.getDb()
library = Library()
cones = json.load(open(cones_path))
PREFIX = "eco1"


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(name):
    inst = block.findInst(escape(name))
    if inst is None:
        raise SystemExit(f"apply: no cell {name} in the frozen database")
    return inst


def pin_net(inst_name, pin):
    iterm = find_inst(inst_name).findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        raise SystemExit(f"apply: {inst_name}/{pin} has no net in the frozen database")
    return iterm.getNet()


def is_logic(inst):
    cell = library.cells.get(inst.getMaster().getName())
    return cell is not None and not cell["sequential"] and inst.getMaster().getType() == "CORE"


def sinks(net):
    count = len(net.getBTerms())
    for iterm in net.getITerms():
        if iterm.isInputSignal() or (not iterm.isOutputSignal() and iterm.getSigType() not in ("POWER", "GROUND")):
            count += 1
    return count


# Start an incremental global route, as the routed database's guides stand
design.evalTclString("set_routing_layers -signal M2-M7 -clock M5-M7")
design.evalTclString("set_global_routing_layer_adjustment M2-M7 0.10")
design.evalTclString("global_route -start_incremental")

# Copy the cones
added, removed, touched = [], [], {}
for entry in cones["instances"]:
    path = entry["path"]
    nets = {}
    for net, where in entry["boundary"].items():
        if where["kind"] == "register":
            nets[net] = pin_net(f"{path}/{where['instance']}", where["pin"])
        elif where["kind"] == "net" and "driver" in where:
            nets[net] = pin_net(f"{path}/{where['driver'][0]}", where["driver"][1])
        elif where["kind"] == "net":
            found = block.findNet(escape(where["top_net"]))
            if found is None:
                raise SystemExit(f"apply: no net {where['top_net']} for {path}/{net}")
            nets[net] = found
        else:
            raise SystemExit(f"apply: {path}/{net} is a constant; the cones have none to copy")
        touched[nets[net].getName()] = nets[net]
    for name, cell in sorted(entry["cells"].items()):
        master = db.findMaster(cell["master"])
        if master is None:
            raise SystemExit(f"apply: no master {cell['master']}")
        inst_name = escape(f"{path}/{PREFIX}{name}")
        if block.findInst(inst_name) is not None:
            raise SystemExit(f"apply: {inst_name} exists already")
        inst = odb.dbInst_create(block, master, inst_name)
        added.append(inst)
        for pin, net in cell["pins"].items():
            if net not in nets:
                net_name = escape(f"{path}/{PREFIX}{net}")
                nets[net] = block.findNet(net_name) or odb.dbNet_create(block, net_name)
                touched[net_name] = nets[net]
            iterm = inst.findITerm(pin)
            if iterm is None:
                raise SystemExit(f"apply: {cell['master']} has no pin {pin}")
            iterm.connect(nets[net])

    # Move each register's data pin to its new cone
    for register in entry["registers"]:
        flop = find_inst(f"{path}/{register['name']}")
        data = flop.findITerm(register["pin"])
        old = data.getNet()
        data.disconnect()
        data.connect(nets[register["net"]])
        print(f"apply: {flop.getName()}/{register['pin']} moved from {old.getName()} to {nets[register['net']].getName()}")

        # Sweep the gates that drove nothing else
        stack = [old]
        while stack:
            net = stack.pop()
            if sinks(net) > 0:
                touched[net.getName()] = net
                continue
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or not is_logic(drivers[0].getInst()) or net.getSigType() == "CLOCK":
                raise SystemExit(f"apply: {net.getName()} has no loads left and no single logic driver")
            gate = drivers[0].getInst()
            inputs = [iterm.getNet() for iterm in gate.getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None]
            removed.append((gate.getName(), gate.getMaster().getName()))
            touched.pop(net.getName(), None)
            odb.dbInst_destroy(gate)
            odb.dbNet_destroy(net)
            stack += inputs

print(f"apply: {len(added)} cells added, {len(removed)} cells removed")

# Place the new cells
# Each starts at the mean of what it connects to, the fixed pins and the
# other new cells, and the legalizer then moves only the new cells.
new_names = {inst.getName() for inst in added}


def neighbours(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for other in net.getITerms():
            if other.getInst() is not inst:
                yield other.getInst()


position = {}
for inst in added:
    fixed = [other.getLocation() for other in neighbours(inst) if other.getName() not in new_names]
    start = fixed[0] if fixed else added[0].getLocation()
    position[inst.getName()] = [float(start[0]), float(start[1])]
for _ in range(40):
    for inst in added:
        points = []
        for other in neighbours(inst):
            if other.getName() in new_names:
                points.append(position[other.getName()])
            else:
                points.append([float(value) for value in other.getLocation()])
        if points:
            position[inst.getName()] = [sum(p[0] for p in points) / len(points),
                                        sum(p[1] for p in points) / len(points)]
for inst in added:
    x, y = position[inst.getName()]
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")

kept_status = {}
for inst in block.getInsts():
    if inst.getName() in new_names:
        continue
    kept_status[inst.getName()] = inst.getPlacementStatus()
    if inst.getPlacementStatus() in ("PLACED", "FIRM"):
        inst.setPlacementStatus("LOCKED")
design.evalTclString("detailed_placement")
for inst in block.getInsts():
    if inst.getName() in kept_status:
        inst.setPlacementStatus(kept_status[inst.getName()])
design.evalTclString("check_placement -verbose")
design.evalTclString("global_connect")
moves = [((inst.getLocation()[0] - position[inst.getName()][0]) ** 2 +
          (inst.getLocation()[1] - position[inst.getName()][1]) ** 2) ** 0.5 / block.getDbUnitsPerMicron()
         for inst in added]
print(f"apply: new cells legalized, mean move {sum(moves) / len(moves):.2f} um, largest {max(moves):.2f} um")

# Take the wires off every changed net
changed = [net for net in touched.values() if net.getSigType() not in ("POWER", "GROUND", "CLOCK")]
unrouted = 0
for net in changed:
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        unrouted += 1
print(f"apply: {len(changed)} changed nets, wires taken off {unrouted}")
design.evalTclString(f"global_route -end_incremental -allow_congestion -congestion_report_file {out_dir}/congestion.rpt")

# Save the database and the lists
odb.write_db(db, f"{out_dir}/pseq_unrouted.odb")
with open(f"{out_dir}/route_mode", "w") as handle:
    handle.write("kept\n")
with open(f"{out_dir}/changes.json", "w") as handle:
    json.dump({"added": sorted([inst.getName(), inst.getMaster().getName()] for inst in added),
               "removed": sorted(removed),
               "changed_nets": sorted(net.getName() for net in changed)}, handle, indent=1)
    handle.write("\n")
print(f"apply: wrote {out_dir}/pseq_unrouted.odb")
