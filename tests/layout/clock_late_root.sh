#!/bin/sh
# The clock tree check must reject a layout in which core_clk passes through
# a chain of eight buffers ahead of the tree, which makes every register
# about a nanosecond late and leaves the skew as it was. The chain is made of
# the leaf buffers of one group, whose registers go to other leaf buffers.
set -u
def=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Only input pins move between nets. Every driver keeps its routed wire, so
# the layout still extracts.
python3 - "$def" "$work/late.def" <<'EOF' || exit 1
import re, sys
def_path, out_path = sys.argv[1:]
text = open(def_path).read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
masters = dict(re.findall(r"^    - (\S+) (\S+)", components, re.M))
start = text.index("\nNETS ")
end = text.index("\nEND NETS")
statements = re.split(r"\n(?=    - )", text[start:end])
nets = {}
net_of = {}
for number, statement in enumerate(statements[1:], 1):
    name = statement.split()[1]
    pins = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
    nets[name] = (number, pins)
    for pin in pins:
        net_of[pin] = name

# Nets driven by the cells on a net that pass the clock on
passes = [("_buf_", "A", "X"), ("_dlygate", "A", "X"), ("_inv_", "A", "Y"), ("gcp_", "CLK", "GCLK"),
          ("_mux2_", "A0", "X"), ("_mux2_", "A1", "X")]
def below(net):
    found = []
    for inst, pin in nets[net][1]:
        for kind, clock_in, clock_out in passes:
            if kind in masters.get(inst, "") and pin == clock_in and (inst, clock_out) in net_of:
                found.append((inst, net_of[(inst, clock_out)]))
    return found

# Leaf nets of the core_clk tree, and the group with the most leaf buffers
root = net_of[("PIN", "core_clk")]
group = None
chain = []
leaf_nets = []
queue = [root]
while queue:
    net = queue.pop(0)
    children = below(net)
    leaves = [(inst, out) for inst, out in children if "_buf_" in masters[inst] and not below(out)]
    leaf_nets += [out for inst, out in leaves]
    if len(leaves) > len(chain):
        group, chain = net, leaves
    queue += [out for inst, out in children]
chain = chain[:8]
if len(chain) < 8:
    sys.exit(f"FAIL: no core_clk group with eight leaf buffers in {def_path}")

def move(pin, source, target):
    connection = "( %s %s )" % pin
    number = nets[source][0]
    if statements[number].count(" " + connection) != 1:
        sys.exit(f"FAIL: {connection} is not on net {source} once")
    statements[number] = statements[number].replace(" " + connection, "", 1)
    number = nets[target][0]
    head = f"    - {target} "
    statements[number] = head + connection + " " + statements[number][len(head):]

# Registers of the chain to the other leaf buffers in turn
chain_nets = [out for inst, out in chain]
others = [net for net in leaf_nets if net not in chain_nets]
moved = 0
for inst, out in chain:
    for pin in nets[out][1]:
        if pin != (inst, "X"):
            move(pin, out, others[moved % len(others)])
            moved += 1

# The port drives the chain, and the chain the tree
for pin in nets[root][1]:
    if pin != ("PIN", "core_clk"):
        move(pin, root, chain_nets[-1])
move((chain[0][0], "A"), group, root)
for (_, previous_net), (inst, _) in zip(chain, chain[1:]):
    move((inst, "A"), group, previous_net)
open(out_path, "w").write(text[:start] + "\n".join(statements) + text[end:])
print(f"core_clk through the leaf buffers of {group}, {moved} registers handed on")
EOF

CLOCK_CHECK_DEF=$work/late.def CLOCK_CHECK_CORNER=slow FLOW_DESIGN=rdm \
  openroad -no_init -exit scripts/check_clock_limits.tcl > "$work/check.log" 2>&1
status=$?
grep -E '^(pass|FAIL) ' "$work/check.log"
if [ $status -eq 0 ]; then
  echo "FAIL: the check passed a core_clk tree behind eight more buffers"
  exit 1
fi
verdict=$(sed -n -E 's/^FAIL core_clk at slow: insertion delay ([0-9.]+) ns \(limit ([0-9.]+)\), skew ([0-9.]+) ns \(limit ([0-9.]+)\)$/\1 \2 \3 \4/p' \
  "$work/check.log" | awk '$1 > $2 && $3 <= $4 {print "late"}')
if [ "$verdict" != late ]; then
  tail -5 "$work/check.log"
  echo "FAIL: the check failed for another reason than the insertion delay"
  exit 1
fi
echo "PASS: the late core_clk tree was rejected"
