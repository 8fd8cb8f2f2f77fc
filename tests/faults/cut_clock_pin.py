# Top netlist and SPEF copies with one flop's clock pin tied low, for the flat check's fault run
import re
import sys

netlist_source, netlist_target, spef_source, spef_target = sys.argv[1:5]

# netlist
with open(netlist_source) as handle:
    text = handle.read()
flop = re.compile(r"^ (sky130_fd_sc_hd__s?e?dfxtp_\d+) (\\\S+ |\w+)\s*\((.*?)\);$", re.M | re.S)
clock = re.compile(r"\.CLK\((\\\S+ |[\w\[\]]+)\)")
for match in flop.finditer(text):
    connection = clock.search(match.group(3))
    if connection:
        break
else:
    sys.exit(f"{netlist_source}: no flop with a clock net")
instance = match.group(2).strip().lstrip("\\")
net = connection.group(1).strip().lstrip("\\")
start = match.start(3) + connection.start()
end = match.start(3) + connection.end()
with open(netlist_target, "w") as handle:
    handle.write(text[:start] + ".CLK(1'b0)" + text[end:])

# SPEF name map
# read_spef warns on a pin that has left its net, and the flat run stops on any warning, so the
# pin's node becomes an inner node of the same net, which keeps its wire and load.
with open(spef_source) as handle:
    lines = handle.read().split("\n")
indices = {}
for line in lines:
    if line.startswith("*D_NET"):
        break
    mapped = re.match(r"\*(\d+) (\S+)$", line)
    if mapped:
        indices[re.sub(r"\\(.)", r"\1", mapped.group(2))] = mapped.group(1)
for name in (instance, net):
    if name not in indices:
        sys.exit(f"{spef_source}: {name} is not in the name map")

# the net's block
pin_node = f"*{indices[instance]}:CLK"
net_node = f"*{indices[net]}"
first = next((index for index, line in enumerate(lines) if line.split()[:2] == ["*D_NET", net_node]), None)
if first is None:
    sys.exit(f"{spef_source}: no net {net}")
last = lines.index("*END", first)
block = lines[first:last]
connections = [line for line in block if line.split()[:2] == ["*I", pin_node]]
if len(connections) != 1:
    sys.exit(f"{spef_source}: {len(connections)} connections of {pin_node} on {net}")
inner = [int(number) for number in re.findall(re.escape(net_node) + r":(\d+)\b", "\n".join(block))]
inner_node = f"{net_node}:{max(inner, default=0) + 1}"
block = [" ".join(inner_node if word == pin_node else word for word in line.split(" "))
         for line in block if line not in connections]
with open(spef_target, "w") as handle:
    handle.write("\n".join(lines[:first] + block + lines[last:]))

print(f"{instance}/CLK")
