#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compliance.py  Approved-cell compliance and Vt mix report
# ----------------------------------------------------------------------

import argparse
import collections
import re
import sys


def fail(message):
    print(f"compliance: {message}", file=sys.stderr)
    sys.exit(2)


def read_list(path):
    cells = set()
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    cells.add(line)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not cells:
        fail(f"no cells in {path}")
    return cells


def read_components(path):
    components = []
    inside = False
    declared = None
    pattern = re.compile(r"^-\s+(\S+)\s+(\S+)")
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("COMPONENTS"):
                parts = text.rstrip(";").split()
                if len(parts) != 2 or not parts[1].isdigit():
                    fail(f"{path}:{number}: unreadable COMPONENTS line")
                declared = int(parts[1])
                inside = True
                continue
            if not inside:
                continue
            if text.startswith("END COMPONENTS"):
                inside = False
                break
            if text.startswith("-"):
                match = pattern.match(text)
                if not match:
                    fail(f"{path}:{number}: unreadable component line")
                components.append((match.group(1), match.group(2)))
            elif text and not text.startswith("+") and not text.endswith(";"):
                fail(f"{path}:{number}: unexpected line in COMPONENTS")
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if inside:
        fail(f"{path}: COMPONENTS section does not end")
    if len(components) != declared:
        fail(f"{path}: {len(components)} components read, {declared} declared")
    return components


PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")


# Flavour from the ASAP7 name suffix
def flavour(master):
    for suffix, name in (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")):
        if master.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--approved", required=True)
    parser.add_argument("--macros", default="fakeram_256x64,fakeram7_128x64")
    parser.add_argument("--slvt-cap", type=float, default=35.0)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    approved = read_list(arguments.approved)
    macros = set(arguments.macros.split(","))
    components = read_components(arguments.def_file)

    outside = collections.Counter()
    mix = collections.Counter()
    cells = 0
    physical = 0
    macro_count = 0
    for _, master in components:
        if master in macros:
            macro_count += 1
            continue
        if master not in approved:
            outside[master] += 1

        # Fill, tap and decap cells carry no logic, so the Vt share is of
        # the other cells alone.
        if PHYSICAL.match(master):
            physical += 1
            continue
        cells += 1
        kind = flavour(master)
        if kind is None:
            mix["other"] += 1
        else:
            mix[kind] += 1

    if cells == 0:
        fail("no logic cells in the design")

    slvt_share = 100.0 * mix["SLVT"] / cells
    print(f"design           {arguments.def_file}")
    print(f"logic cells      {cells}")
    print(f"fill and taps    {physical}")
    print(f"macros           {macro_count}")
    print(f"outside list     {sum(outside.values())}")
    for master, count in sorted(outside.items()):
        if count:
            print(f"  {master:40s} {count}")
    for kind in ("LVT", "RVT", "SLVT", "other"):
        print(f"{kind:16s} {mix[kind]:7d}  {100.0 * mix[kind] / cells:5.1f} %")

    failed = False
    if sum(outside.values()) > 0:
        print("FAIL  instances outside the approved list")
        failed = True
    if mix["other"] > 0:
        print("FAIL  cells of no known flavour")
        failed = True
    if slvt_share > arguments.slvt_cap:
        print(f"FAIL  SLVT share {slvt_share:.1f} % above {arguments.slvt_cap:.0f} %")
        failed = True
    if not failed:
        print("PASS  every instance approved, SLVT share within its cap")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
