#!/usr/bin/env python3
# ==============================================================================
# saif_window.py  Netlist SAIF cut to the load window
# ==============================================================================

import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: saif_window.py SAIF FROM_NS TO_NS SCOPE OUT")
saif_path, from_ns, to_ns, scope, out_path = sys.argv[1:]
from_ns = float(from_ns)
to_ns = float(to_ns)
if to_ns <= from_ns:
    sys.exit(f"error: empty activity window {from_ns} to {to_ns} ns")

# ------------------------------------------------------------------------------
# Header
# ------------------------------------------------------------------------------

# The simulator counts from its own time zero and books the time before the
# dump started as logic 0, so every net keeps its T1 and TC, and T0 and the
# duration are cut back to the window. OpenSTA reads the duration as the
# length of the activity, which would otherwise dilute every toggle rate.
text = open(saif_path).read()
timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
duration = re.search(r"\(DURATION\s+(\d+)\)", text)
if not timescale or not duration:
    sys.exit(f"error: {saif_path} has no TIMESCALE or DURATION")
unit_ns = int(timescale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[timescale.group(2)]
end_ns = int(duration.group(1)) * unit_ns
if abs(end_ns - to_ns) > 1.0:
    sys.exit(f"error: SAIF ends at {end_ns:.1f} ns, window at {to_ns:.1f} ns")
window = round((to_ns - from_ns) / unit_ns)

# ------------------------------------------------------------------------------
# Nets under the scope
# ------------------------------------------------------------------------------

# Only the design's own nets and the pins of its cells are kept, since the
# cells are leaves to OpenSTA. Verilator escapes brackets in names, and
# OpenSTA's SAIF reader looks instance names up as they stand, so the
# escapes are removed.
def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


scope_path = scope.split(".")
path = []
depth_of_instance = []
depth = 0
nets = {}
order = []
late = []
token = re.compile(r"\(INSTANCE\s+(\S+)|\((\S+)\s+\(T0\s+(\d+)\)\s*\(T1\s+(\d+)\)\s*\(TZ\s+(\d+)\)\s*\(TX\s+(\d+)\)[^\n]*?\(TC\s+(\d+)\)\)|\(|\)")
for match in token.finditer(text):
    if match.group(1) is not None:
        path.append(plain(match.group(1)))
        depth += 1
        depth_of_instance.append(depth)
    elif match.group(2) is not None:
        if path[:len(scope_path)] != scope_path or len(path) > len(scope_path) + 1:
            continue
        instance = tuple(path[len(scope_path):])
        high = int(match.group(4))
        unknown = int(match.group(5)) + int(match.group(6))
        if high + unknown > window:
            late.append(".".join(path + [match.group(2)]))
            continue
        if instance not in nets:
            nets[instance] = []
            order.append(instance)
        nets[instance].append((plain(match.group(2)), window - high - unknown, high, unknown, int(match.group(7))))
    elif match.group(0) == "(":
        depth += 1
    else:
        if depth_of_instance and depth_of_instance[-1] == depth:
            depth_of_instance.pop()
            path.pop()
        depth -= 1

if not nets:
    sys.exit(f"error: scope {scope} not found in {saif_path}")
if late:
    sys.exit(f"error: {len(late)} nets are high for longer than the window, first {late[0]}")

# ------------------------------------------------------------------------------
# Window SAIF
# ------------------------------------------------------------------------------

count = 0
with open(out_path, "w") as out:
    out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(PROGRAM_NAME \"saif_window.py\")\n")
    out.write(f"(DIVIDER / )\n(TIMESCALE {timescale.group(1)}{timescale.group(2)})\n(DURATION {window})\n")
    for level, name in enumerate(scope_path):
        out.write(" " * level + f"(INSTANCE {name}\n")
    for instance in sorted(order):
        indent = " " * len(scope_path)
        for name in instance:
            out.write(f"{indent}(INSTANCE {name}\n")
            indent += " "
        out.write(f"{indent}(NET\n")
        for name, low, high, unknown, toggles in nets[instance]:
            out.write(f"{indent} ({name} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))\n")
            count += 1
        out.write(f"{indent})\n")
        for name in instance:
            indent = indent[:-1]
            out.write(f"{indent})\n")
    for level in reversed(range(len(scope_path))):
        out.write(" " * level + ")\n")
    out.write(")\n")

print(f"activity window {from_ns:.3f} to {to_ns:.3f} ns, {count} nets in {len(order)} scopes under {scope}")
