#!/usr/bin/env -S python3 -B
# a floorplan DEF cut down to fewer rows and sites, with its cells and macros as they were: an
# outline of another size at the same 1.4:1 ratio, which the utilization check must refuse
import argparse
import re

parser = argparse.ArgumentParser(description="cut a floorplan DEF down to a smaller core")
parser.add_argument("source", help="floorplan DEF")
parser.add_argument("target", help="DEF to write")
parser.add_argument("--rows", type=int, required=True)
parser.add_argument("--sites", type=int, required=True)
arguments = parser.parse_args()

text = open(arguments.source).read()
rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$", text, re.M)
if not rows:
    raise SystemExit(f"{arguments.source} has no rows")
core_left = min(int(row[0]) for row in rows)
core_bottom = min(int(row[1]) for row in rows)
ys = sorted({int(row[1]) for row in rows})
row_height = ys[1] - ys[0]
site_width = int(rows[0][3])
core_right = core_left + arguments.sites * site_width
core_top = core_bottom + arguments.rows * row_height


def cut(match):
    name, site, x, y, orient, count, step = match.groups()
    x, y, count, step = int(x), int(y), int(count), int(step)
    count = min(count, (core_right - x) // step)
    if y >= core_top or count <= 0:
        return ""
    return f"ROW {name} {site} {x} {y} {orient} DO {count} BY 1 STEP {step} 0 ;"


text = re.sub(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", cut, text, flags=re.M)
text = re.sub(r"^(ROW .*\n)\n+", r"\1", text, flags=re.M)
text = re.sub(r"^DIEAREA .*$", f"DIEAREA ( 0 0 ) ( {core_right + core_left} {core_top + core_bottom} ) ;", text, count=1,
              flags=re.M)
open(arguments.target, "w").write(text)
print(f"core {(core_right - core_left) / 1000:.2f} x {(core_top - core_bottom) / 1000:.2f} um")
