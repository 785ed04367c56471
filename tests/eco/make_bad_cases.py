#!/usr/bin/env python3
import math
import re
import sys
from pathlib import Path

frozen_path, banned_path, out_dir = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
out_dir.mkdir(parents=True, exist_ok=True)
text = Path(frozen_path).read_text()
banned = [line.split("#")[0].split() for line in banned_path.read_text().splitlines()]
banned = [words[0] for words in banned if words and words[0] != "cell"]
if not banned:
    sys.exit(f"make_bad_cases: {banned_path} names no cell")

start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
components = text[start:end]


def twin(master):
    # Delay cells have no drive-2 version, so they go to the next longer delay.
    special = {"dlygate4sd1_1": "dlygate4sd2_1", "dlymetal6s2s_1": "dlymetal6s4s_1"}
    library, _, cell = master.rpartition("__")
    return f"{library}__{special.get(cell, re.sub(r'_1$', '_2', cell))}"


def write(name, body, banned_list=None, expect=""):
    path = out_dir / f"{name}.def"
    if body is not None:
        path.write_text(body)
    manifest.append(f"{name}|{out_dir / 'swapped.def' if body is None else path}|{banned_list or banned_path}|{expect}")


def shift_point(body, offset, dx=0, dy=0):
    """Move the first '( x y )' at or after offset."""
    point = re.compile(r"\( (-?\d+) (-?\d+) \)").search(body, offset)
    moved = f"( {int(point.group(1)) + dx} {int(point.group(2)) + dy} )"
    return body[:point.start()] + moved + body[point.end():]


manifest = []

# SWAPPED STAND-IN
# Every banned cell becomes its twin under the same name and place, which the check must pass.
pattern = re.compile(r"^(\s*- \S+ )(" + "|".join(re.escape(name) for name in banned) + r")( )", re.M)
swapped_components, swaps = pattern.subn(lambda match: match.group(1) + twin(match.group(2)) + match.group(3), components)
if swaps == 0:
    sys.exit("make_bad_cases: the frozen layout holds no banned cell")
good = text[:start] + swapped_components + text[end:]
(out_dir / "swapped.def").write_text(good)
print(f"swapped.def: {swaps} banned instances swapped")

# BANNED CELL LEFT IN
first = pattern.search(components)
offset = start + first.start()
swapped_length = len(first.group(1)) + len(twin(first.group(2))) + len(first.group(3))
write("banned_left", good[:offset] + first.group(0) + good[offset + swapped_length:], expect="FAIL banned:")

# MACRO MOVED BY ONE SITE
macro = re.compile(r"^\s*- \S+ (?!sky130_fd_sc_hd__)\S+ .*$", re.M).search(good, start)
write("macro_moved", shift_point(good, macro.start(), dx=460), expect="FAIL macro:")

# PIN MOVED BY ONE TRACK
pins_start = good.index("\nPINS ")
signal_pins = [match for match in re.finditer(r"^\s*- (\S+) \+ NET \S+ [^;]*?\+ USE SIGNAL[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                                    good[pins_start:good.index("\nEND PINS")], re.M)]
pin = signal_pins[0]
write("pin_moved", shift_point(good, pins_start + pin.start(2) - 2, dx=460), expect="FAIL pin:")

# PIN ORDER
# Two pins on one edge trade places, which changes their shapes and the order.
neighbour = next(other for other in signal_pins[1:] if other.group(3) == pin.group(3))
dx = int(neighbour.group(2)) - int(pin.group(2))
swapped_pins = shift_point(good, pins_start + neighbour.start(2) - 2, dx=-dx)
write("pin_order", shift_point(swapped_pins, pins_start + pin.start(2) - 2, dx=dx), expect="FAIL pin order:")

# SIX PERCENT RESIZED
logic = re.findall(r"^\s*- (\S+) (\S+) ", components, re.M)
logic = [(name, master) for name, master in logic if not re.search(r"__(fill|decap|tapvpwrvgnd)_", master)]
larger = {f"sky130_fd_sc_hd__{cell}_1": f"sky130_fd_sc_hd__{cell}_2" for cell in ("nand2", "nor2", "a22o", "fa", "sdfxtp")}
chosen = set(sorted(name for name, master in logic if master in larger)[::2][:math.ceil(0.06 * len(logic))])
resize = re.compile(r"^(\s*- (\S+) )(\S+)( )", re.M)
resized = resize.sub(lambda match: match.group(1) + larger[match.group(3)] + match.group(4) if match.group(2) in chosen else match.group(0),
                     swapped_components)
write("resized", text[:start] + resized + text[end:], expect="FAIL instances:")
print(f"resized.def: {len(chosen)} of {len(logic)} netlist instances resized")

# POWER STRAP MOVED BY ONE TRACK
power = good.index("\nSPECIALNETS ")
strap = re.compile(r"NEW met4 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (-?\d+) \)").search(good, power)
moved = strap.group(0).replace(f"( {strap.group(1)} ", f"( {int(strap.group(1)) + 920} ", 1)
if strap.group(3) != "*":
    moved = moved.replace(f"( {strap.group(3)} {strap.group(4)} )", f"( {int(strap.group(3)) + 920} {strap.group(4)} )")
write("strap_moved", good[:strap.start()] + moved + good[strap.end():], expect="FAIL power grid:")

# DIE GROWN
die = good.index("\nDIEAREA ")
write("die_grown", shift_point(good, good.index(")", die) + 1, dx=460), expect="FAIL outline:")

# BANNED CELL LIST MISSING OR EMPTY
(out_dir / "empty_banned_cells.txt").write_text("# no cell\n")
write("banned_list_missing", None, banned_list=out_dir / "missing_banned_cells.txt", expect="FAIL cannot read the banned cell list")
write("banned_list_empty", None, banned_list=out_dir / "empty_banned_cells.txt", expect="FAIL the banned cell list")

(out_dir / "cases.txt").write_text("\n".join(manifest) + "\n")
print(f"{len(manifest)} bad cases in {out_dir}")
