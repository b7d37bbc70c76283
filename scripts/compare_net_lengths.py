import statistics
import sys

# routed wire length of two layouts, net by net, split by what the change did to each net


def load(path):
    nets = {}
    for line in open(path):
        words = line.rsplit(" ", 2)
        if len(words) != 3:
            sys.exit("compare_net_lengths: cannot read %r in %s" % (line, path))
        nets[words[0]] = (int(words[1]) / 1000.0, int(words[2]))
    if not nets:
        sys.exit("compare_net_lengths: %s lists no net" % path)
    return nets


before, after = load(sys.argv[1]), load(sys.argv[2])
common = set(before) & set(after)
added = set(after) - set(before)
removed = set(before) - set(after)
repinned = [net for net in common if after[net][1] != before[net][1]]
moved = [net for net in common if after[net][1] == before[net][1] and after[net][0] != before[net][0]]
print("wire length %.0f um before, %.0f um after" % (sum(v[0] for v in before.values()), sum(v[0] for v in after.values())))
lengths = sorted(after[net][0] for net in added)
print("added nets %d, %.0f um, median %.1f um, longest %.1f um"
      % (len(added), sum(lengths), statistics.median(lengths) if lengths else 0, lengths[-1] if lengths else 0))
print("removed nets %d, %.0f um" % (len(removed), sum(before[net][0] for net in removed)))
print("nets with other pins %d, %+.0f um" % (len(repinned), sum(after[net][0] - before[net][0] for net in repinned)))
print("nets with the same pins and other wires %d, %+.0f um" % (len(moved), sum(after[net][0] - before[net][0] for net in moved)))
