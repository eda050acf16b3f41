#!/usr/bin/env python3
# ==============================================================================
# macro_power.py  Macro access power from counted accesses
# ==============================================================================

import re
import sys

if len(sys.argv) not in (7, 8):
    sys.exit("usage: macro_power.py LIBERTY SIMULATION_LOG FROM_NS TO_NS SCOPE OUT [REFERENCE_LOG]")
liberty_path, log_path, from_ns, to_ns, scope, out_path = sys.argv[1:7]
reference_path = sys.argv[7] if len(sys.argv) == 8 else None
window_ns = float(to_ns) - float(from_ns)
if window_ns <= 0:
    sys.exit("error: empty window")

# ------------------------------------------------------------------------------
# Access energy by enable state
# ------------------------------------------------------------------------------

# The clock pins' internal power is given per state of the enables. Each
# state's energy in pJ is charged once per counted edge in that state.
liberty = open(liberty_path).read()
if not re.search(r'internal_power\s*unit\s*:\s*"1e-12 \* J/toggle', liberty):
    sys.exit(f"error: {liberty_path} does not give internal power in pJ per toggle")
def group_body(text, opening):
    """Text inside the braces that open at index `opening`."""
    depth = 0
    for index in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[opening + 1:index]
    sys.exit(f"error: unbalanced braces in {liberty_path}")


energy = {}
for clock in ("A_CLK", "A_BIST_CLK"):
    start = re.search(r"\bpin\s*\(\s*" + clock + r"\s*\)\s*\{", liberty)
    if not start:
        sys.exit(f"error: no pin {clock} in {liberty_path}")
    body = group_body(liberty, start.end() - 1)
    prefix = "A_BIST_" if clock == "A_BIST_CLK" else "A_"
    table = {}
    for block in re.finditer(r"internal_power\s*\(\s*\)\s*\{", body):
        group = group_body(body, block.end() - 1)
        condition = re.search(r'when\s*:\s*"([^"]+)"', group)
        rise = re.search(r'rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-\d.eE+]+)\s*\)', group)
        fall = re.search(r'fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-\d.eE+]+)\s*\)', group)
        if not condition or not rise or not fall:
            sys.exit(f"error: an internal power group of {clock} has no condition or no scalar energy")
        expression = condition.group(1).replace("!", " not ").replace("&", " and ").replace("|", " or ")
        for state in range(8):
            values = {prefix + "MEN": bool(state & 4), prefix + "WEN": bool(state & 2), prefix + "REN": bool(state & 1)}
            if eval(expression, {}, values):
                if state in table:
                    sys.exit(f"error: {clock} state {state:03b} matches two conditions")
                table[state] = float(rise.group(1)) + float(fall.group(1))
    if len(table) != 8:
        sys.exit(f"error: {clock} gives energy for {len(table)} of 8 enable states")
    energy[clock] = table

# ------------------------------------------------------------------------------
# Counted accesses
# ------------------------------------------------------------------------------

def read_counts(path):
    counts = {}
    for line in open(path):
        match = re.match(r"ACCESS (\S+)\.access\S* (A_CLK|A_BIST_CLK) ([01]{3}) (\d+)$", line.strip())
        if not match:
            continue
        macro, clock, state, count = match.groups()
        if not macro.startswith(scope + "."):
            sys.exit(f"error: macro {macro} lies outside {scope}")
        key = (macro[len(scope) + 1:], clock, state)
        if key in counts:
            sys.exit(f"error: {path} counts {' '.join(key)} twice")
        counts[key] = int(count)
    return counts


counts = read_counts(log_path)
power = {}
seen = {}
for (name, clock, state), count in counts.items():
    power[name] = power.get(name, 0.0) + count * energy[clock][int(state, 2)] / window_ns
    seen[name] = seen.get(name, 0) + 1

if not power:
    sys.exit(f"error: no macro accesses in {log_path}")
for name, rows in seen.items():
    if rows != 16:
        sys.exit(f"error: macro {name} has {rows} of 16 access counts")

with open(out_path, "w") as out:
    for name in sorted(power):
        out.write(f"{name} {power[name]:.6f}\n")
print(f"macro access power {sum(power.values()):.3f} mW over {len(power)} macros")

# ------------------------------------------------------------------------------
# Agreement with a second run
# ------------------------------------------------------------------------------

# The netlist run must count the same accesses as the RTL run, since both
# drive one bench over the same window.
if reference_path:
    reference = read_counts(reference_path)
    differing = [key for key in sorted(set(counts) | set(reference)) if counts.get(key) != reference.get(key)]
    for name, clock, state in differing[:10]:
        print(f"macro access {name} {clock} {state}: {counts.get((name, clock, state))} here, "
              f"{reference.get((name, clock, state))} in {reference_path}")
    if differing:
        sys.exit(f"error: {len(differing)} of {len(counts)} access counts differ from {reference_path}")
    print(f"macro access counts agree with {reference_path}: {len(counts)} counts over {len(power)} macros, "
          f"{sum(counts.values())} edges")
