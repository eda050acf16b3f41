# ==============================================================================
# trace_chains.py  Scan chain order and clock edges from a netlist
# ==============================================================================

import json
import re
import sys

netlist_path, cells_path, flow_log_path, include_path = sys.argv[1:5]
members_path = sys.argv[5] if len(sys.argv) > 5 else None
chains = 8
failures = []

# ------------------------------------------------------------------------------
# Cell pin directions
# ------------------------------------------------------------------------------

outputs = {}
module = None
with open(cells_path) as cells:
    for line in cells:
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
            outputs[module] = set()
            continue
        found = re.match(r"\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", line)
        if found and module:
            outputs[module].add(found.group(1))

# The clock gate and the macros have no function in Liberty.
outputs.setdefault("sg13g2_slgcp_1", {"GCLK"})
outputs.setdefault("RM_IHPSG13_1P_512x64_c2_bm_bist", {"A_DOUT"})

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

with open(netlist_path) as netlist:
    text = netlist.read()

name = r"(?:\\\S+|[A-Za-z_][\w$]*)"
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(" + name + r")\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

instances = {}
driver = {}
loads = {}
for found in instance_pattern.finditer(text):
    cell, instance, body = found.groups()
    pins = {pin: net for pin, net in pin_pattern.findall(body) if net}
    instances[instance] = (cell, pins)
    for pin, net in pins.items():
        if pin in outputs.get(cell, ()):
            driver[net] = (instance, pin)
        else:
            loads.setdefault(net, []).append((instance, pin))

for found in re.finditer(r"^\s*assign\s+(" + name + r")\s*=\s*(" + name + r")\s*;", text, re.M):
    loads.setdefault(found.group(2), []).append(("port", found.group(1)))

def is_flop(instance):
    return instances[instance][0].startswith("sg13g2_sdfrbpq")

# Hold repair puts delay cells on the chains of a routed netlist
def is_buffer(instance):
    return instances[instance][0].startswith(("sg13g2_buf_", "sg13g2_dlygate"))

# A lockup latch passes its data in the low phase, between the launching
# rising edge and the next one, so it adds no cycle to a chain.
def is_lockup(instance):
    return instances[instance][0].startswith("sg13g2_dllrq_")

# ------------------------------------------------------------------------------
# Clock edge of each flop
# ------------------------------------------------------------------------------

# The control clock's tree starts with delay cells, which pass the edge as
# buffers do.
def falling_edge(instance):
    net = instances[instance][1].get("CLK")
    inverted = False
    while net in driver:
        source, pin = driver[net]
        cell, pins = instances[source]
        if cell.startswith("sg13g2_inv_"):
            inverted = not inverted
            net = pins.get("A")
        elif cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = pins.get("A")
        elif cell == "sg13g2_slgcp_1":
            net = pins.get("CLK")
        else:
            failures.append(f"{instance}: clock driven by {cell} {source}")
            break
    return inverted

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Scan data pins and ports behind a net and its buffers
def scan_loads(net):
    reached = []
    pending = [net]
    while pending:
        current = pending.pop()
        if current in ("scan_out[%d]" % chain for chain in range(chains)):
            reached.append(("port", current))
        for instance, pin in loads.get(current, []):
            if instance == "port":
                reached.append(("port", pin))
            elif is_flop(instance) and pin == "SCD":
                reached.append((instance, pin))
            elif is_buffer(instance) and pin == "A":
                pending.append(instances[instance][1]["X"])
            elif is_lockup(instance) and pin == "D":
                pending.append(instances[instance][1]["Q"])
    return reached

reported = {}
with open(flow_log_path) as flow_log:
    for line in flow_log:
        found = re.match(r"scan chain (\d+):\s+(\d+) flops", line)
        if found:
            reported[int(found.group(1))] = int(found.group(2))
if sorted(reported) != list(range(chains)):
    failures.append(f"{flow_log_path}: no flop count for every chain")

expected = []
orders = []
print("chain  flops  flow  falling  latency")
for chain in range(chains):
    members = []
    net = "scan_in[%d]" % chain
    ended = False
    while True:
        reached = scan_loads(net)
        flops = [instance for instance, pin in reached if instance != "port"]
        ports = [pin for instance, pin in reached if instance == "port"]
        if ports == ["scan_out[%d]" % chain] and not flops:
            ended = True
            break
        if len(flops) != 1 or ports:
            failures.append(f"chain {chain}: net {net} after {len(members)} flops reaches {len(flops)} scan inputs and ports {ports}")
            break
        if flops[0] in members:
            failures.append(f"chain {chain}: loop at {flops[0]}")
            break
        members.append(flops[0])
        net = instances[flops[0]][1].get("Q")

    # Edge numbers count half periods: rising edges are even, falling edges
    # odd, and scan_in changes just after rising edge 0. A bit that the last
    # flop takes at edge h is seen at the strobe of cycle h / 2.
    edge = 0
    falling = 0
    falls = [falling_edge(instance) for instance in members]
    for instance, falls_at in zip(members, falls):
        if falls_at:
            falling += 1
            edge += 1 if edge % 2 == 0 else 2
        else:
            edge += 2 if edge % 2 == 0 else 1
    flow_count = reported.get(chain, 0)
    if ended:
        latency = edge // 2
        if len(members) != flow_count:
            failures.append(f"chain {chain}: {len(members)} flops in the netlist, {flow_count} in the flow's report")
    else:
        latency = flow_count - (1 if falling else 0)
    expected.append(latency)
    orders.append([[instance, falls_at] for instance, falls_at in zip(members, falls)])
    print(f"{chain:5d}  {len(members):5d}  {flow_count:4d}  {falling:7d}  {latency:7d}" + ("" if ended else "  broken"))

# ------------------------------------------------------------------------------
# Testbench include
# ------------------------------------------------------------------------------

with open(include_path, "w") as include:
    include.write("// Generated by tests/scan_shift/trace_chains.py\n")
    # Packed, chain 0 in the low word, because Icarus takes no unpacked
    # array parameter
    include.write("localparam logic [8*32-1:0] expected_latencies = {%s};\n"
                  % ", ".join("32'd%d" % latency for latency in reversed(expected)))
    include.write("localparam int longest_latency = %d;\n" % max(expected))

# Chain order for the capture check, scan input first
if members_path:
    with open(members_path, "w") as members_file:
        json.dump(orders, members_file)

for failure in failures:
    print("FAIL trace:", failure)
sys.exit(1 if failures else 0)
