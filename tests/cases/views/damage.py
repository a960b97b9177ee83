# ----------------------------------------------------------------------
# damage.py  Damaged copy of the hand-off views
# ----------------------------------------------------------------------

import os
import re
import sys

good, bad = sys.argv[1:3]
os.makedirs(bad, exist_ok=True)


def read(name):
    with open(os.path.join(good, name)) as stream:
        return stream.read()


def write(name, text):
    with open(os.path.join(bad, name), "w") as stream:
        stream.write(text)


def damaged(name, before, after):
    if after == before:
        sys.exit(f"damage.py: {name} was not changed")
    write(name, after)
    print(f"damaged  {name}")


# Views left as they are
kept = ["haast_lsu.v", "haast_lsu_ss.lib", "haast_lsu_ff.spef", "haast_lsu_func.sdc"]
for name in kept:
    os.symlink(os.path.abspath(os.path.join(good, name)), os.path.join(bad, name))

# ----------------------------------------------------------------------
# Layout cut short
# ----------------------------------------------------------------------

with open(os.path.join(good, "haast_lsu.gds"), "rb") as stream:
    layout = stream.read()
with open(os.path.join(bad, "haast_lsu.gds"), "wb") as stream:
    stream.write(layout[: len(layout) // 2])
print("damaged  haast_lsu.gds")

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# wp0_valid moves up by one M4 track (48 nm).
text = read("haast_lsu.lef")
pin = re.search(r"  PIN wp0_valid\n.*?  END wp0_valid\n", text, re.S)
if not pin:
    sys.exit("damage.py: no pin wp0_valid in the abstract")


def moved(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(1, 2, 3, 4))
    return f"RECT  {x1:g} {y1 + 0.048:g} {x2:g} {y2 + 0.048:g} ;"


shifted = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", moved, pin.group(0))
damaged("haast_lsu.lef", text, text[: pin.start()] + shifted + text[pin.end() :])

# ----------------------------------------------------------------------
# Fast model with the slow figures
# ----------------------------------------------------------------------

# The slow model under the fast name and conditions, as a session with
# both corners loaded wrote it.
slow = read("haast_lsu_ss.lib")
fast = read("haast_lsu_ff.lib")
text = slow.replace("library (haast_lsu_ss)", "library (haast_lsu_ff)", 1)
for key in ("nom_process", "nom_temperature", "nom_voltage"):
    value = re.search(rf"{key}\s*:\s*([^;]+);", fast).group(1)
    text = re.sub(rf"({key}\s*:\s*)[^;]+;", lambda match: match.group(1) + value + ";", text, count=1)
damaged("haast_lsu_ff.lib", fast, text)

# ----------------------------------------------------------------------
# Parasitics without one net
# ----------------------------------------------------------------------

text = read("haast_lsu_ss.spef")
net = re.search(r"\*D_NET .*?\*END\n\n?", text, re.S)
if not net:
    sys.exit("damage.py: no net in the slow parasitics")
damaged("haast_lsu_ss.spef", text, text[: net.start()] + text[net.end() :])

# ----------------------------------------------------------------------
# Shift constraints naming a port that does not exist
# ----------------------------------------------------------------------

text = read("haast_lsu_shift.sdc")
damaged("haast_lsu_shift.sdc", text, text + "set_input_delay 100 -clock clk [get_ports scan_enable]\n")
