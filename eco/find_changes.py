#!/usr/bin/env python3
# Changed registers and their cones for a functional ECO
#
# Usage: eco/find_changes.py FROZEN_RTL PATCHED_RTL FROZEN.v NEW.v OUT_DIR
#
# The registers whose next state the patch changes are found on the RTL:
# each module of a changed file is read twice by Yosys, frozen and patched,
# and equiv_make pairs its signals by name. equiv_struct and equiv_simple
# prove the unchanged ones; the signals left unproven are the changed ones.
# The synthesised netlists are then compared module by module, and each
# changed register's fan-in cone is taken from the new netlist, back to
# register outputs, module inputs and named nets that the frozen netlist
# also has (the same RTL signal on both sides). OUT_DIR/cones.json holds the
# cones for eco/apply.py.

import filecmp
import glob
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Library, Module, drivers, read_modules  # noqa: E402

ICG_MODEL = "tb/models/ICGx1_ASAP7_75t_L.sv"


def changed_rtl_modules(frozen_dir, patched_dir):
    names = sorted(os.path.basename(path) for path in glob.glob(f"{frozen_dir}/*.sv"))
    patched = sorted(os.path.basename(path) for path in glob.glob(f"{patched_dir}/*.sv"))
    if names != patched:
        raise SystemExit(f"find_changes: the RTL file lists differ: {sorted(set(names) ^ set(patched))}")
    changed = [name for name in names if not filecmp.cmp(f"{frozen_dir}/{name}", f"{patched_dir}/{name}", shallow=False)]
    modules = []
    for name in changed:
        modules += re.findall(r"^\s*module\s+(\w+)", open(f"{frozen_dir}/{name}").read(), re.M)
    print(f"find_changes: changed RTL files: {', '.join(changed)}; modules: {', '.join(modules)}")
    return modules


def changed_signals(module, frozen_dir, patched_dir, out_dir):
    """Signals of a module that equiv_simple leaves unproven"""
    script = []
    for side, folder in (("gold", frozen_dir), ("gate", patched_dir)):
        files = " ".join(sorted(glob.glob(f"{folder}/*.sv")) + [ICG_MODEL])
        script += [f"read_slang {files} --top {module}", "proc", "flatten", "async2sync", "opt_clean",
                   f"rename {module} {side}", f"design -stash {side}"]
    script += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
               "equiv_make gold gate equiv", "hierarchy -top equiv", "equiv_struct", "equiv_simple",
               "equiv_status"]
    path = f"{out_dir}/equiv_{module}.ys"
    with open(path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = f"{out_dir}/equiv_{module}.log"
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", path], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"find_changes: Yosys failed on {module}, see {log}\n{result.stderr[-2000:]}")
    text = open(log).read()
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not summary:
        raise SystemExit(f"find_changes: no equiv_status summary in {log}")
    total, proven, unproven = (int(value) for value in summary.groups())
    signals = set()
    for match in re.finditer(r"Unproven \$equiv \S+: \\(\S+?)_gold(?: \[\d+\])? ", text):
        signals.add(match.group(1))
    if len(re.findall(r"Unproven \$equiv ", text)) != unproven:
        raise SystemExit(f"find_changes: could not read every unproven point in {log}")
    print(f"find_changes: {module}: {total} signals paired, {proven} proven unchanged, "
          f"{unproven} unproven: {', '.join(sorted(signals))}")
    return sorted(signals)


def register_signal(instance):
    """The RTL signal of a register cell named like thr[3]$_SDFF_PP0_"""
    match = re.fullmatch(r"(.+?)(\[\d+\])?\$_\w+", instance)
    return match.group(1) if match else None


def cone(module, library, old_nets, start):
    """Cells between a register's data pin and the cone's boundary"""
    driven = drivers(module, library)
    cells, boundary = [], {}
    stack, seen = [start], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            boundary[net] = {"kind": "constant", "value": int(net[-1])}
            continue
        if net != start and not net.startswith("_") and net in old_nets:
            boundary[net] = {"kind": "net"}
            continue
        if net in module.aliases:
            raise SystemExit(f"find_changes: the cone reaches the assignment of {net}; not handled")
        if net not in driven:
            if net in module.inputs:
                boundary[net] = {"kind": "net"}
                continue
            raise SystemExit(f"find_changes: nothing drives {net} in {module.name}")
        instance, pin = driven[net]
        cell = module.cells[instance]
        master = library.cells[cell["master"]]
        if master["sequential"]:
            boundary[net] = {"kind": "register", "instance": instance, "pin": pin}
            continue
        if instance not in cells:
            cells.append(instance)
        for name in master["inputs"]:
            stack += cell["pins"].get(name, [])
    return cells, boundary


def top_connection(top, module_name, path, net):
    """The top-level net on a port bit of a module instance"""
    cell = top.cells.get(path)
    if cell is None or cell["master"] != module_name:
        raise SystemExit(f"find_changes: {path} is not an instance of {module_name} in the top")
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", net)
    port, index = match.group(1), match.group(2)
    bits = cell["pins"][port]
    return bits[0] if index is None else list(reversed(bits))[int(index)]


def main():
    frozen_rtl, patched_rtl, frozen_netlist, new_netlist, out_dir = sys.argv[1:6]
    os.makedirs(out_dir, exist_ok=True)
    library = Library()

    # Registers whose next state changed, on the RTL
    signals = {module: changed_signals(module, frozen_rtl, patched_rtl, out_dir)
               for module in changed_rtl_modules(frozen_rtl, patched_rtl)}

    # Netlist modules that differ
    frozen, new = read_modules(frozen_netlist), read_modules(new_netlist)
    if set(frozen) != set(new):
        raise SystemExit(f"find_changes: the netlists' module lists differ: {sorted(set(frozen) ^ set(new))}")
    differing = [name for name in sorted(frozen) if frozen[name] != new[name]]
    top = Module("pseq", frozen["pseq"])
    print(f"find_changes: {len(frozen)} netlist modules, {len(differing)} differ: {', '.join(differing)}")

    # Cones of the changed registers in each differing module
    instances = []
    for name in differing:
        base, _, path = name.partition("$pseq.")
        if base not in signals or not path:
            raise SystemExit(f"find_changes: netlist module {name} differs, but its RTL module did not change")
        old_module, new_module = Module(name, frozen[name]), Module(name, new[name])
        old_nets = set(old_module.inputs) | set(old_module.aliases)
        for cell in old_module.cells.values():
            for bits in cell["pins"].values():
                old_nets.update(bits)
        registers = [instance for instance, cell in new_module.cells.items()
                     if register_signal(instance) in signals[base]
                     and library.cells.get(cell["master"], {}).get("sequential")]
        if not registers:
            raise SystemExit(f"find_changes: no register of {', '.join(signals[base])} in {name}")
        entry = {"module": name, "path": path, "registers": [], "cells": {}, "boundary": {}}
        for register in sorted(registers):
            if register not in old_module.cells:
                raise SystemExit(f"find_changes: {register} is new in {name}")
            data = new_module.cells[register]["pins"]["D"][0]
            cells, boundary = cone(new_module, library, old_nets, data)
            entry["registers"].append({"name": register, "pin": "D", "net": data, "cells": len(cells)})
            for instance in cells:
                cell = new_module.cells[instance]
                entry["cells"][instance] = {"master": cell["master"],
                                            "pins": {pin: bits[0] for pin, bits in cell["pins"].items()}}
            entry["boundary"].update(boundary)

        # The frozen netlist's driver of each named boundary net, or for a
        # module input the top's net on that port
        old_drivers = drivers(old_module, library)
        for net, where in entry["boundary"].items():
            if where["kind"] != "net":
                continue
            if net in old_drivers:
                where["driver"] = list(old_drivers[net])
                continue
            if net not in old_module.inputs:
                raise SystemExit(f"find_changes: {name}: nothing in the frozen netlist drives {net}")
            where["top_net"] = top_connection(top, name, path, net)
        print(f"find_changes: {path}: registers {', '.join(entry['registers'][i]['name'] for i in range(len(registers)))}, "
              f"{len(entry['cells'])} cone cells, {len(entry['boundary'])} boundary nets")
        instances.append(entry)
    with open(f"{out_dir}/cones.json", "w") as handle:
        json.dump({"signals": signals, "instances": instances}, handle, indent=1)
        handle.write("\n")
    print(f"find_changes: {sum(len(entry['cells']) for entry in instances)} cells to copy, in {out_dir}/cones.json")


if __name__ == "__main__":
    main()
