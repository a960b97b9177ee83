# ----------------------------------------------------------------------
# spef_merge.py  Release SPEF with estimates for changed nets
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("release", help="extracted SPEF of the release")
parser.add_argument("estimate", help="estimate_parasitics SPEF of the changed nets")
parser.add_argument("output")
args = parser.parse_args()

# Scale of each unit to the release file's
UNITS = {"PS": 1e-12, "NS": 1e-9, "FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}


def units(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\*(C|R)_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                found[match.group(1)] = float(match.group(2)) * UNITS[match.group(3)]
            if line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                break
    if set(found) != {"C", "R"}:
        sys.exit(f"spef_merge: no C and R units in {path}")
    return found


release_units = units(args.release)
estimate_units = units(args.estimate)
cap_scale = estimate_units["C"] / release_units["C"]
res_scale = estimate_units["R"] / release_units["R"]

# Nets of the estimate, in base units
estimates = {}
with open(args.estimate) as stream:
    name = None
    section = None
    for line in stream:
        words = line.split()
        if line.startswith("*D_NET"):
            name = words[1]
            estimates[name] = [f"*D_NET {name} {float(words[2]) * cap_scale:g}\n"]
            section = None
            continue
        if name is None:
            continue
        if line.startswith("*CAP"):
            section = cap_scale
        elif line.startswith("*RES"):
            section = res_scale
        elif line.startswith("*"):
            section = None
        elif section is not None and len(words) >= 3:
            words[-1] = f"{float(words[-1]) * section:g}"
            line = " ".join(words) + "\n"
        estimates[name].append(line)
        if line.startswith("*END"):
            name = None
if not estimates:
    sys.exit(f"spef_merge: no nets in {args.estimate}")

changed = {name.replace("\\", "") for name in estimates}
indices = set()
dropped = 0
skipping = False
in_map = False
with open(args.release) as source, open(args.output, "w") as output:
    for line in source:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif line.startswith("*PORTS") or line.startswith("*D_NET"):
            in_map = False
        if in_map and line.startswith("*") and " " in line.strip():
            index, net = line.split(None, 1)
            if net.strip().replace("\\", "") in changed:
                indices.add(index)
        if line.startswith("*D_NET"):
            skipping = line.split()[1] in indices
            dropped += skipping
        if not skipping:
            output.write(line)
        elif line.startswith("*END"):
            skipping = False
    output.write("\n")
    for lines in estimates.values():
        output.writelines(lines)
        output.write("\n")

print(f"spef_merge: {dropped} release nets replaced, {len(estimates) - dropped} new nets, "
      f"{len(estimates)} estimates in all")
