# PSEQ clock gating check

import os
import re
import sys

import odb

# The groups with a reason hold 12.2% of the flops with four lanes and about
# 13.1% with eight, since each lane adds 61 ungated and 220 gated flops. The
# floor holds at either size and catches a reason written so broadly that it
# excuses a data register that lost its gate.
GATED_FLOOR = 0.85
FLOP_PATTERN = re.compile(r"(SDF[HL]|DFF)")

failures = []


def check(passed, what):
    print(("pass  " if passed else "FAIL  ") + what)
    if not passed:
        failures.append(what)


def finish():
    if failures:
        print(f"FAIL  {len(failures)} checks failed")
        sys.exit(1)
    print("PASS  every ungated group has a reason and the gated share meets its floor")


def pattern(text):
    # Read a star as part of one name and braces as a list of names
    expression = ""
    for part in re.split(r"(\*|\{[^}]*\})", text):
        if part == "*":
            expression += r"[^/]*"
        elif part.startswith("{"):
            expression += "(" + "|".join(re.escape(word) for word in part[1:-1].split(",")) + ")"
        else:
            expression += re.escape(part)
    return re.compile(expression)


def load_reasons(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        check(False, f"cannot read the reasons ({error})")
        return []
    if not lines or lines[0] != "group\treason":
        check(False, f"{path} does not begin with the header group<TAB>reason")
        return []
    reasons = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0].strip() or not fields[1].strip():
            check(False, f"{path} line {number} is not a group and a written reason")
            continue
        reasons.append((pattern(fields[0]), fields[0], fields[1]))
    return reasons


def load(path):
    if not os.path.isfile(path):
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    return chip.getBlock() if chip else None


def clock_source(iterm):
    # Follow a clock pin back through buffers and inverters
    net = iterm.getNet() if iterm else None
    for _ in range(100):
        if net is None:
            return None
        ports = [port for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("ICG"):
            return "gate"
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def group_name(inst):
    # Star the generate indices and numbered instances of a register's base name
    name = inst.getName().replace("\\", "")
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"(u_[a-z_]+)\d+/", r"\1*/", name)
    return re.sub(r"/_\d+_$", "/(unnamed)", name)


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python flow/check_clock_gating.py FINAL.odb REASONS.tsv")
        sys.exit(2)
    database_path, reasons_path = sys.argv[1:]

    print(f"Reasons {reasons_path}")
    reasons = load_reasons(reasons_path)
    print(f"Database {database_path}")
    block = load(database_path)
    if block is None:
        check(False, f"cannot read {database_path}")
        finish()

    # Trace every flop's clock pin
    flops = [inst for inst in block.getInsts() if FLOP_PATTERN.match(inst.getMaster().getName())]
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    print(f"Tracing the clock pins of {len(flops)} flops, {len(gates)} clock gates")
    check(len(flops) > 0, f"{len(flops)} flops in the database")
    groups = {}
    untraced = []
    gated = 0
    for inst in flops:
        source = clock_source(inst.findITerm("CLK"))
        if source is None:
            untraced.append(inst.getName())
        elif source == "gate":
            gated += 1
        else:
            count, clocks = groups.get(group_name(inst), (0, set()))
            groups[group_name(inst)] = (count + 1, clocks | {source})
    check(not untraced, f"{len(untraced)} flops whose clock reaches neither a gate nor a clock port"
          + (f" ({', '.join(untraced[:3])})" if untraced else ""))

    # Measure the gated share
    if flops:
        share = gated / len(flops)
        check(share >= GATED_FLOOR, f"{gated} of {len(flops)} flops behind a clock gate ({100 * share:.1f}%), "
              f"at least {100 * GATED_FLOOR:.0f}%")

    # Name each ungated group under its reason
    ungated = sum(count for count, _ in groups.values())
    print(f"Ungated: {ungated} flops in {len(groups)} groups")
    owners = {group: next((text for expression, text, _ in reasons if expression.fullmatch(group)), None)
              for group in groups}
    for _, text, reason in reasons:
        members = sorted(group for group, owner in owners.items() if owner == text)
        if not members:
            print(f"note  no ungated group matches {text}")
            continue
        print(f"  {reason}")
        for group in members:
            count, clocks = groups[group]
            print(f"    {count:5d}  {group} ({', '.join(sorted(clocks))})")

    # Fail each group without a written reason
    for group in sorted(group for group, owner in owners.items() if owner is None):
        count, clocks = groups[group]
        check(False, f"no reason for {group}, {count} flops on {', '.join(sorted(clocks))}")
    finish()


main()
