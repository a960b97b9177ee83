#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compliance.py  Approved-cell compliance and Vt mix report
# ----------------------------------------------------------------------

import argparse
import collections
import multiprocessing
import os
import pathlib
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_list  # noqa: E402

RULE = "-" * 72
FLAVOURS = ("LVT", "RVT", "SLVT")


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


# ----------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------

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


# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The list is derived again with the functions of cell_list.py, so that
# the report can name the files and the rule behind every removed cell.
# It must come out as the approved list that the flow used.
def derive_list(paths, jobs):
    try:
        files = cell_list.collect(paths)
        with multiprocessing.Pool(max(1, jobs)) as pool:
            results = pool.map(cell_list.read_any, files)
    except cell_list.InputError as error:
        fail(str(error))

    # Liberty ahead of LEF
    cells = {}
    for path, found in sorted(results, key=lambda result: result[0].endswith(".lef")):
        for name, kind in found:
            cells.setdefault(name, kind)

    rules = {}
    for name, kind in cells.items():
        try:
            cell_list.flavour_of(name, "libraries")
        except cell_list.InputError as error:
            fail(str(error))
        rules[name] = cell_list.rules_hit(name, kind)
    return results, cells, rules


def lef_sizes(paths):
    sizes = {}
    lef_files = []
    for path in paths:
        if path.is_dir():
            lef_files.extend(sorted(path.glob("*.lef")))
        elif path.suffix == ".lef":
            lef_files.append(path)
    for path in lef_files:
        macro = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3])
                macro = None
    if not sizes:
        fail("no SIZE found in the LEF files among the libraries")
    return sizes


def source_row(path, found):
    name = os.path.basename(path)
    match = cell_list.LIBERTY_FILE.match(name)
    if match:
        return f"  {name:52s} {match.group(1):5s} {match.group(2):4s} {len(found):5d}"
    match = cell_list.LEF_FILE.match(name)
    flavour = cell_list.SUFFIX_FLAVOUR[match.group(1)] if match else "?"
    return f"  {name:52s} {flavour:5s} {'LEF':4s} {len(found):5d}"


def columns(names, width=72):
    lines = []
    line = "   "
    for name in names:
        if len(line) + len(name) + 1 > width:
            lines.append(line)
            line = "   "
        line += " " + name
    if line.strip():
        lines.append(line)
    return lines


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

PHYSICAL = (("fill", "FILLER"), ("tap", "TAPCELL"), ("decap", "DECAP"))


def physical_kind(master):
    for kind, prefix in PHYSICAL:
        if master.startswith(prefix):
            return kind
    return None


def flavour(master):
    for suffix, name in (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")):
        if master.endswith(suffix):
            return name
    return None


def section(lines, title):
    lines += ["", RULE, title, RULE]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--approved", required=True)
    parser.add_argument("--library", required=True, action="append", type=pathlib.Path,
                        help="a Liberty or LEF folder that the approved list was made from")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--macros", default="fakeram_256x64,fakeram7_128x64")
    parser.add_argument("--slvt-cap", type=float, default=35.0)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    approved = read_list(arguments.approved)
    macros = set(arguments.macros.split(","))
    results, library_cells, rules = derive_list(arguments.library, arguments.jobs)
    derived = {name for name, hits in rules.items() if not hits}
    if derived != approved:
        fail(f"{arguments.approved} differs from the list that the libraries give "
             f"({len(approved - derived)} cells only in the file, {len(derived - approved)} only "
             f"in the libraries); make cells rebuilds it")
    sizes = lef_sizes(arguments.library)
    components = read_components(arguments.def_file)

    # Instances
    outside = collections.Counter()
    count = collections.Counter()
    area = collections.Counter()
    physical_count = collections.Counter()
    physical_area = collections.Counter()
    macro_count = 0
    unsized = set()
    for _, master in components:
        if master in macros:
            macro_count += 1
            continue
        if master not in approved:
            outside[master] += 1
        if master not in sizes:
            unsized.add(master)
            continue

        # Fill, tap and decap cells carry no logic, so the Vt share is of
        # the other cells alone.
        kind = physical_kind(master)
        if kind:
            physical_count[kind] += 1
            physical_area[kind] += sizes[master]
            continue
        kind = flavour(master) or "other"
        count[kind] += 1
        area[kind] += sizes[master]

    if unsized:
        fail(f"no LEF size for {len(unsized)} masters: {' '.join(sorted(unsized)[:10])}")
    cells = sum(count.values())
    cell_area = sum(area.values())
    if cells == 0:
        fail("no logic cells in the design")
    slvt_share = 100.0 * count["SLVT"] / cells

    # Header
    lines = ["# Generated by scripts/compliance.py",
             f"design           {arguments.def_file}",
             f"approved list    {arguments.approved}",
             f"components       {len(components)}",
             f"logic cells      {cells}",
             f"macros           {macro_count}"]

    # Source libraries
    section(lines, "Source libraries of the approved list")
    lines.append(f"  {'file':52s} {'Vt':5s} {'view':4s} {'cells':>5s}")
    for path, found in sorted(results):
        lines.append(source_row(path, found))

    # Removal rules
    section(lines, "Cells removed by each rule")
    removed = {name for name, hits in rules.items() if hits}
    lines.append(f"  {'rule':34s} {'LVT':>6s} {'RVT':>6s} {'SLVT':>6s} {'total':>7s}")
    for rule, label in cell_list.RULES + (("any", "Removed by any rule"), ("none", "Approved")):
        if rule == "any":
            names = removed
        elif rule == "none":
            names = derived
        else:
            names = {name for name, hits in rules.items() if rule in hits}
        by_flavour = collections.Counter(cell_list.flavour_of(name, "") for name in names)
        lines.append(f"  {label:34s}" + "".join(f"{by_flavour[kind]:7d}" for kind in FLAVOURS)
                     + f"{len(names):8d}")
    lines.append("  A cell that breaks two rules is counted under each.")
    for rule, label in cell_list.RULES:
        bases = sorted({name.split("_ASAP7")[0] for name, hits in rules.items() if rule in hits})
        lines.append("")
        lines.append(f"  {label}, {len(bases)} cells in each flavour:")
        lines += columns(bases)

    # Outside the list
    section(lines, "Instances outside the approved list")
    lines.append(f"  instances        {sum(outside.values())}")
    for master, number in sorted(outside.items()):
        reason = ", ".join(rules[master]) if master in rules else "not in the libraries"
        lines.append(f"  {master:40s} {number:7d}  {reason}")

    # Vt mix
    section(lines, "Vt mix of the logic cells")
    lines.append(f"  {'flavour':8s} {'cells':>8s} {'share':>8s} {'area um2':>12s} {'share':>8s}")
    for kind in FLAVOURS + ("other",):
        lines.append(f"  {kind:8s} {count[kind]:8d} {100.0 * count[kind] / cells:7.1f}% "
                     f"{area[kind]:12.2f} {100.0 * area[kind] / cell_area:7.1f}%")
    lines.append(f"  {'total':8s} {cells:8d} {100.0:7.1f}% {cell_area:12.2f} {100.0:7.1f}%")
    lines.append(f"  SLVT share {slvt_share:.1f} % of cells against a cap of {arguments.slvt_cap:.0f} %")

    # Physical cells
    section(lines, "Fill, tap and decap cells (outside the Vt mix)")
    lines.append(f"  {'kind':8s} {'cells':>8s} {'area um2':>12s}")
    for kind, _ in PHYSICAL:
        lines.append(f"  {kind:8s} {physical_count[kind]:8d} {physical_area[kind]:12.2f}")

    # Verdict
    section(lines, "Result")
    failed = False
    if sum(outside.values()) > 0:
        lines.append("FAIL  instances outside the approved list")
        failed = True
    if count["other"] > 0:
        lines.append("FAIL  cells of no known flavour")
        failed = True
    if slvt_share > arguments.slvt_cap:
        lines.append(f"FAIL  SLVT share {slvt_share:.1f} % above {arguments.slvt_cap:.0f} %")
        failed = True
    if not failed:
        lines.append("PASS  every instance approved, SLVT share within its cap")

    text = "\n".join(lines) + "\n"
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
