# ==============================================================================
# views_bad_lef.py  Copy of an abstract with one tap moved or TopMetal2
# ==============================================================================

import re
import sys

# With "moved_tap" the first supply rectangle moves 1 um east. With
# "topmetal2" the obstruction gains a TopMetal2 rectangle.
if len(sys.argv) != 4 or sys.argv[3] not in ("moved_tap", "topmetal2"):
    raise SystemExit("usage: views_bad_lef.py IN_LEF OUT_LEF moved_tap|topmetal2")
source, target, variant = sys.argv[1:]

with open(source) as handle:
    lines = handle.read().splitlines()

changed = 0
in_supply = False
for index, line in enumerate(lines):
    if re.match(r"\s*USE\s+(POWER|GROUND)\s*;", line):
        in_supply = True
    elif re.match(r"\s*END\s+\S+", line):
        in_supply = False
    rect = re.match(r"(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(\s+\S+\s*;.*)", line)
    if variant == "moved_tap" and in_supply and rect and not changed:
        head, x_min, middle, x_max, tail = rect.groups()
        lines[index] = f"{head}{float(x_min) + 1.0:g}{middle}{float(x_max) + 1.0:g}{tail}"
        changed = 1
    if variant == "topmetal2" and re.match(r"\s*OBS\s*$", line) and not changed:
        lines.insert(index + 1, "    LAYER TopMetal2 ;\n     RECT  100 100 200 200 ;")
        changed = 1
        break

if not changed:
    raise SystemExit(f"{source} has no {'supply rectangle' if variant == 'moved_tap' else 'obstruction'} to change")
with open(target, "w") as handle:
    handle.write("\n".join(lines) + "\n")
