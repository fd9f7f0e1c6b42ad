# PSEQ parasitics comparison

import statistics
import sys

SCALES = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}
BANDS = ((0.5e-15, 2e-15), (2e-15, 5e-15), (5e-15, 20e-15), (20e-15, 1.0))


# Read each net's total capacitance and summed resistance
def load(path):
    print(f"Reading {path}")
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                cap_unit = float(line.split()[1]) * SCALES[line.split()[2].upper()]
            elif line.startswith("*R_UNIT"):
                res_unit = float(line.split()[1]) * SCALES[line.split()[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith(("*PORTS", "*D_NET")):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(cap) * cap_unit, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = "net"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and net and len(line.split()) >= 4:
                nets[net][1] += float(line.split()[3]) * res_unit
    if cap_unit is None or res_unit is None or not nets:
        sys.exit(f"FAIL  {path} has no units or no nets")
    return nets


def spread(values):
    deciles = statistics.quantiles(values, n=10)
    return f"{statistics.median(values):.3f} ({deciles[0]:.3f} to {deciles[-1]:.3f})"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: python3 flow/compare_spef.py ESTIMATE.spef SIGNOFF.spef")
    estimate = load(sys.argv[1])
    signoff = load(sys.argv[2])
    common = [net for net in signoff if net in estimate]
    print(f"{len(common)} nets in both, {len(signoff)} in sign-off, {len(estimate)} in the estimate")

    # Ratios of sign-off over estimate by the net's sign-off capacitance
    for low, high in BANDS:
        band = [net for net in common if low <= signoff[net][0] < high]
        caps = [signoff[net][0] / estimate[net][0] for net in band if estimate[net][0] > 0]
        resistances = [signoff[net][1] / estimate[net][1] for net in band if estimate[net][1] > 0]
        if len(caps) < 10 or len(resistances) < 10:
            continue
        label = f"{low * 1e15:.1f} to {high * 1e15:.1f} fF" if high < 1.0 else f"over {low * 1e15:.1f} fF"
        print(f"{label}: {len(band)} nets, capacitance {spread(caps)}, "
              f"resistance {spread(resistances)}")
    total_estimate = sum(estimate[net][0] for net in common)
    total_signoff = sum(signoff[net][0] for net in common)
    print(f"total capacitance: estimate {total_estimate * 1e15:.0f} fF, sign-off {total_signoff * 1e15:.0f} fF")


main()
