import re
import sys

# splice_routes.py CONNECTED ROUTED REROUTE BRANCHES OUT
# Every net keeps its wiring from the connected layout, except the nets routed again whole, which take
# the scratch routing, and the branches, whose new wire from the scratch routing is added to theirs.

connected_path, routed_path, reroute_path, branches_path, out_path = sys.argv[1:6]


def fail(text):
    sys.exit(f"splice_routes: {text}")


def sections(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    head, body, tail = text[:start + 1], text[start + 1:end + 1], text[end + 1:]
    first_line, _, entries_text = body.partition("\n")
    entries = []
    for chunk in re.split(r"\n(?=\s*- )", "\n" + entries_text):
        chunk = chunk.strip("\n")
        if not chunk.strip():
            continue
        match = re.match(r"\s*- (\S+)", chunk)
        if not match or not chunk.rstrip().endswith(";"):
            fail(f"unreadable net entry in {path}: {chunk[:80]}")
        entries.append((match.group(1), chunk))
    return head, first_line, entries, tail


def vias(head):
    found = {}
    match = re.search(r"\nVIAS \d+ ;\n(.*?)\nEND VIAS", head, re.S)
    if match:
        for chunk in re.split(r"\n(?=\s*- )", "\n" + match.group(1)):
            if chunk.strip():
                found[re.match(r"\s*- (\S+)", chunk).group(1)] = chunk.strip("\n")
    return found


def split_routing(entry):
    body = entry.rstrip()[:-1].rstrip()
    position = body.find("+ ROUTED")
    if position < 0:
        return body, ""
    routing = body[position + len("+ ROUTED"):]
    if re.search(r"\s\+ ", routing):
        fail(f"a property follows the routing in {body[:80]}")
    return body[:position].rstrip(), routing.strip()


def pins(head):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


rerouted = {line.strip() for line in open(reroute_path) if line.strip()}
branches = {}
for line in open(branches_path):
    words = line.replace("{", "").replace("}", "").split()
    if words:
        branches[words[0]] = ((words[1], words[2]), (words[3], words[4]))

head, first_line, entries, tail = sections(connected_path)
routed_head, _, routed_entries, _ = sections(routed_path)
routed = dict(routed_entries)
missing = (rerouted | set(branches)) - set(routed)
if missing:
    fail(f"the scratch routing lacks {sorted(missing)}")

# vias that the scratch routing made and the layout lacks
own_vias = vias(head)
new_vias = {name: text for name, text in vias(routed_head).items() if name not in own_vias}
for name, text in vias(routed_head).items():
    if name in own_vias and own_vias[name].split() != text.split():
        fail(f"via {name} differs between the layouts")
if new_vias:
    match = re.search(r"\nVIAS (\d+) ;\n", head)
    if not match:
        fail("the layout has no VIAS section to add to")
    count = int(match.group(1)) + len(new_vias)
    head = head.replace(match.group(0), f"\nVIAS {count} ;\n", 1)
    head = head.replace("\nEND VIAS", "\n" + "\n".join(new_vias.values()) + "\nEND VIAS", 1)

out = []
done = set()
for name, entry in entries:
    if name in rerouted:
        net_head, routing = split_routing(entry)
        if routing:
            fail(f"{name} still has wires in the connected layout")
        scratch_head, scratch_routing = split_routing(routed[name])
        if pins(scratch_head) != pins(net_head):
            fail(f"{name} has other pins in the scratch routing")
        if scratch_routing:
            entry = f"{net_head}\n      + ROUTED {scratch_routing} ;"
        elif len(pins(net_head)) < 2:
            entry = f"{net_head} ;"
        else:
            fail(f"{name} is not routed in the scratch layout")
        done.add(name)
    elif name in branches:
        net_head, routing = split_routing(entry)
        scratch_head, scratch_routing = split_routing(routed[name])
        ends = sorted(tuple(end) for end in branches[name])
        if pins(scratch_head) != sorted((cell.replace("\\", ""), pin) for cell, pin in ends) \
                and pins(scratch_head) != sorted(ends):
            fail(f"the branch of {name} joins other pins: {pins(scratch_head)}")
        if not routing or not scratch_routing:
            fail(f"the branch of {name} lacks wires")
        entry = f"{net_head}\n      + ROUTED {routing}\n      NEW {scratch_routing} ;"
        done.add(name)
    out.append(entry)
if done != rerouted | set(branches):
    fail(f"not found in the layout: {sorted(rerouted | set(branches) - done)}")

with open(out_path, "w") as handle:
    handle.write(head + first_line + "\n" + "\n".join(out) + "\n" + tail)
print(f"splice_routes: {len(rerouted)} nets routed again, {len(branches)} branches, {len(new_vias)} vias added")
