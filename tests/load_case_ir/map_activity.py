#!/usr/bin/env python3
# ==============================================================================
# map_activity.py  Register activity from SAIF onto netlist flops
# ==============================================================================

import re
import sys

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

if len(sys.argv) != 7:
    sys.exit("usage: map_activity.py SAIF FROM_NS TO_NS SCOPE PINS OUT_TCL")
saif_path, from_ns, to_ns, scope, pins_path, out_path = sys.argv[1:]
from_ns = float(from_ns)
to_ns = float(to_ns)
if to_ns <= from_ns:
    sys.exit(f"error: empty activity window {from_ns} to {to_ns} ns")

# ------------------------------------------------------------------------------
# SAIF
# ------------------------------------------------------------------------------

# The simulator counts from its own time zero and books the time before the
# window as logic 0, so the window's high time is T1 alone and its length is
# the duration less the window start.
text = open(saif_path).read()
timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
duration = re.search(r"\(DURATION\s+(\d+)\)", text)
if not timescale or not duration:
    sys.exit(f"error: {saif_path} has no TIMESCALE or DURATION")
unit_ns = int(timescale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[timescale.group(2)]
end_ns = int(duration.group(1)) * unit_ns
window_ns = to_ns - from_ns
if abs(end_ns - to_ns) > 1.0:
    sys.exit(f"error: SAIF ends at {end_ns:.1f} ns, window at {to_ns:.1f} ns")

nets = {}
path = []
depth_of_instance = []
depth = 0
for match in re.finditer(r"\(INSTANCE\s+(\S+)|\((\S+)\s+\(T0\s+(\d+)\)\s*\(T1\s+(\d+)\)[^\n]*?\(TC\s+(\d+)\)\)|\(|\)", text):
    if match.group(1) is not None:
        path.append(match.group(1).replace("\\", ""))
        depth += 1
        depth_of_instance.append(depth)
    elif match.group(2) is not None:
        name = ".".join(path + [match.group(2).replace("\\", "")])
        high_ns = int(match.group(4)) * unit_ns
        nets[name] = (int(match.group(5)), high_ns)
    elif match.group(0) == "(":
        depth += 1
    else:
        if depth_of_instance and depth_of_instance[-1] == depth:
            depth_of_instance.pop()
            path.pop()
        depth -= 1

prefix = scope + "."
if not any(name.startswith(prefix) for name in nets):
    sys.exit(f"error: scope {scope} not found in {saif_path}")

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each line names a pin kind, the netlist object and the pin, and the RTL
# signal that it carries, relative to the design's scope.
mapped = {"flop": 0, "macro": 0, "port": 0}
missing = {"flop": [], "macro": [], "port": []}
lines = []
for line in open(pins_path):
    fields = line.split()
    if len(fields) != 3:
        continue
    kind, pin, signal = fields
    inverted = kind == "flopn"
    if inverted:
        kind = "flop"
    found = nets.get(prefix + signal)
    if found is None:
        missing[kind].append(signal)
        continue
    toggles, high_ns = found
    density = toggles / window_ns
    duty = min(max(high_ns / window_ns, 0.0), 1.0)
    if inverted:
        duty = 1.0 - duty
    option = "-input_ports" if kind == "port" else "-pins"
    lines.append(f"set_power_activity {option} [{'get_ports' if kind == 'port' else 'get_pins'} {{{pin}}}] -density {density:.6g} -duty {duty:.6g}")
    mapped[kind] += 1

with open(out_path, "w") as out:
    out.write("\n".join(lines) + "\n")
    for kind in mapped:
        out.write(f"# mapped {kind} {mapped[kind]} missing {len(missing[kind])}\n")
    for kind in missing:
        for signal in missing[kind][:20]:
            out.write(f"# missing {kind} {signal}\n")

for kind in mapped:
    print(f"activity {kind:<6} mapped {mapped[kind]:6d} missing {len(missing[kind]):6d}")

# Flops that synthesis re-encoded (state machines) have no RTL bit of their
# own and are left to propagation, but they must stay few.
flops = mapped["flop"] + len(missing["flop"])
if flops == 0 or mapped["flop"] < 0.95 * flops:
    sys.exit(f"error: only {mapped['flop']} of {flops} flops have a register in the simulation")
if missing["macro"] or missing["port"] or mapped["macro"] == 0:
    sys.exit("error: macro outputs or input ports without activity")
