# ==============================================================================
# scale_spef.py  Capacitance of a SPEF scaled for a corner
# ==============================================================================

# The kit's extraction rules are nominal only; the slow and fast corners
# take their capacitance times 1.12 and 0.88.

import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
scaled = 0
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        if line.startswith("*D_NET"):
            fields = line.split()
            fields[2] = "%.6g" % (float(fields[2]) * factor)
            line = " ".join(fields) + "\n"
        elif line.startswith("*"):
            section = line.split()[0]
        elif section == "*CAP" and line.strip():
            fields = line.split()
            fields[-1] = "%.6g" % (float(fields[-1]) * factor)
            line = " ".join(fields) + "\n"
            scaled += 1
        out.write(line)
if scaled == 0:
    sys.exit(f"{source}: no capacitance found")
print(f"{target}: {scaled} capacitances times {factor}")
