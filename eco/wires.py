# ----------------------------------------------------------------------
# wires.py  Nets whose wiring differs between two DEFs
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--list", help="file for the names of the changed nets")
args = parser.parse_args()


def wiring(def_file):
    nets = {}
    inside = False
    name = None
    parts = []
    with open(def_file) as stream:
        for line in stream:
            if not inside:
                inside = re.match(r"^NETS\s+\d+", line) is not None
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if name is None:
                if text.startswith("- "):
                    name = text.split()[1]
                    parts = [text]
                else:
                    continue
            else:
                parts.append(text)
            if text.endswith(";"):
                statement = " ".join(parts)
                routed = statement.find("+ ROUTED")
                nets[name] = statement[routed:] if routed >= 0 else ""
                name = None
    if not inside:
        sys.exit(f"wires: no NETS section in {def_file}")
    return nets


before = wiring(args.before)
after = wiring(args.after)
changed = sorted(name for name in after if name in before and after[name] != before[name])
added = [name for name in after if name not in before]
removed = [name for name in before if name not in after]
if args.list:
    with open(args.list, "w") as stream:
        stream.write("".join(f"{name}\n" for name in changed))
print(f"wires: {len(before)} nets before, {len(after)} after, {len(changed)} rewired, "
      f"{len(added)} added, {len(removed)} removed", file=sys.stderr)
print(f"{'nets rewired':<26} {len(changed)}")
