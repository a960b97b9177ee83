# ----------------------------------------------------------------------
# check_views_gds.py  Layout view read back in KLayout
# ----------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

report = open(arguments.report, "w")
failures = 0


def item(name, passed, detail):
    global failures
    if not passed:
        failures += 1
    line = f"{'PASS' if passed else 'FAIL'}  {name:22s} {detail}"
    print(line)
    report.write(line + "\n")


def finish():
    line = f"{failures} failed"
    print(line)
    report.write(line + "\n")
    report.close()
    sys.exit(1 if failures else 0)


layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    item("gds read", False, f"{arguments.gds}: {error}")
    finish()

tops = [cell.name for cell in layout.top_cells()]
item("gds read", tops == ["haast_lsu"], f"top cells {' '.join(tops) or 'none'}")
if tops != ["haast_lsu"]:
    finish()
top = layout.top_cell()

# Outline against the abstract's size
with open(arguments.lef) as stream:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", stream.read(), re.M)
box = top.dbbox()
if size:
    width, height = float(size.group(1)), float(size.group(2))
    same = abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.width() - width) < 1e-3 \
        and abs(box.height() - height) < 1e-3
    item("gds outline", same, f"{box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}),"
         f" abstract {width:.3f} x {height:.3f} um")
else:
    item("gds outline", False, f"no SIZE in {arguments.lef}")

# The SRAM views carry no layout, so only their cells may be empty.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
item("gds cells", not empty, f"{layout.cells()} cells, {len(empty)} empty besides the SRAMs {' '.join(empty[:5])}")

finish()
