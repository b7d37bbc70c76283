import math
import sys
from collections import defaultdict

CROSSING_PENALTY = 1.0e4
NEIGHBOURS = 10
# links keep this far from a macro, so that the later placement steps cannot push one across; the halo is wider
CLEARANCE = 1.0


def read_flops(path):
    core = None
    macros = []
    flops = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "core":
                core = tuple(float(value) for value in words[1:5])
            elif words[0] == "macro":
                x1, y1, x2, y2 = (float(value) for value in words[2:6])
                macros.append((x1 - CLEARANCE, y1 - CLEARANCE, x2 + CLEARANCE, y2 + CLEARANCE))
            elif words[0] == "flop":
                flops.append((words[1], float(words[2]), float(words[3]), words[4], words[5] == "1"))
    return core, macros, flops


def outside(macros, x, y):
    # a cell in a halo sits at its edge, as far as links go
    for mx1, my1, mx2, my2 in macros:
        if mx1 < x < mx2 and my1 < y < my2:
            nearest = min((x - mx1, 0), (mx2 - x, 1), (y - my1, 2), (my2 - y, 3))[1]
            x = (mx1 - 0.01, mx2 + 0.01, x, x)[nearest]
            y = (y, y, my1 - 0.01, my2 + 0.01)[nearest]
    return x, y


def hits(macros, x1, y1, x2, y2):
    low_x, high_x = min(x1, x2), max(x1, x2)
    low_y, high_y = min(y1, y2), max(y1, y2)
    for mx1, my1, mx2, my2 in macros:
        if low_x < mx2 and high_x > mx1 and low_y < my2 and high_y > my1:
            return True
    return False


def crosses(macros, a, b):
    # a link crosses a macro only if both of its L-shaped routes do
    (ax, ay), (bx, by) = a, b
    first = hits(macros, ax, ay, bx, ay) or hits(macros, bx, ay, bx, by)
    if not first:
        return False
    return hits(macros, ax, ay, ax, by) or hits(macros, ax, by, bx, by)


def serpentine(points, core, macros):
    # columns between macro edges, walked up and down, so that a walk along a bank channel stays in it
    edges = sorted({core[0], core[2]} | {x for box in macros for x in (box[0], box[2]) if core[0] < x < core[2]})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        covering = sorted((box[1], box[3]) for box in macros if box[0] < right and box[2] > left)
        free = []
        low = core[1]
        for bottom, top in covering:
            if bottom > low:
                free.append((low, bottom))
            low = max(low, top)
        if low < core[3]:
            free.append((low, core[3]))
        slabs.append((left, right, free))
    width = max(1.08, math.sqrt(2.0 * (core[2] - core[0]) * (core[3] - core[1]) / max(len(points), 1)))

    def column(x, y):
        index = max(i for i, slab in enumerate(slabs) if slab[0] <= x or i == 0)
        if len(slabs[index][2]) > 1:
            # points between stacked macros join the nearest slab that is open from top to bottom
            open_slabs = [i for i, slab in enumerate(slabs) if len(slab[2]) == 1 and slab[2][0][0] <= y <= slab[2][0][1]]
            if open_slabs:
                index = min(open_slabs, key=lambda i: min(abs(x - slabs[i][0]), abs(x - slabs[i][1])))
                x = min(max(x, slabs[index][0]), slabs[index][1])
        left, right, _ = slabs[index]
        strips = max(1, int(round((right - left) / width)))
        strip = min(strips - 1, int((x - left) / (right - left) * strips))
        return index, strip

    strips = defaultdict(list)
    for index, (x, y) in enumerate(points):
        strips[column(x, y)].append(index)
    order = []
    for key in sorted(strips):
        upward = sorted(strips[key], key=lambda i: points[i][1])
        if order:
            # walk the strip in the direction whose first link is open and shorter
            last = points[order[-1]]
            def price(first):
                (x1, y1), (x2, y2) = last, points[first]
                return (crosses(macros, last, points[first]), abs(x1 - x2) + abs(y1 - y2))
            if price(upward[-1]) < price(upward[0]):
                upward.reverse()
        order.extend(upward)
    return order


def neighbour_lists(points, macros):
    # the nearest points, and the nearest that a link reaches without crossing a macro
    cell = 5.0
    grid = defaultdict(list)
    for index, (x, y) in enumerate(points):
        grid[(int(x // cell), int(y // cell))].append(index)
    lists = []
    for index, (x, y) in enumerate(points):
        gx, gy = int(x // cell), int(y // cell)
        reach = 1
        while True:
            found = [other for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                     for other in grid.get((gx + dx, gy + dy), ()) if other != index]
            found.sort(key=lambda other: abs(points[other][0] - x) + abs(points[other][1] - y))
            visible = []
            for other in found:
                if not crosses(macros, points[index], points[other]):
                    visible.append(other)
                    if len(visible) == NEIGHBOURS:
                        break
            if (len(found) >= NEIGHBOURS and len(visible) >= NEIGHBOURS) or len(found) == len(points) - 1:
                break
            reach *= 2
        nearest = found[:NEIGHBOURS]
        lists.append(nearest + [other for other in visible[:NEIGHBOURS] if other not in nearest])
    return lists


def improve(order, points, macros):
    cache = {}
    def cost(a, b):
        if a is None or b is None:
            return 0.0
        key = (a, b) if a < b else (b, a)
        if key not in cache:
            (ax, ay), (bx, by) = points[a], points[b]
            cache[key] = abs(ax - bx) + abs(ay - by) + (CROSSING_PENALTY if crosses(macros, points[a], points[b]) else 0.0)
        return cache[key]

    count = len(order)
    position = [0] * count
    for index, node in enumerate(order):
        position[node] = index
    neighbours = neighbour_lists(points, macros)
    for _ in range(8):
        moves = 0
        for a in range(count):
            for c in neighbours[a]:
                i, j = position[a], position[c]
                if j > i + 1:
                    b = order[i + 1]
                    d = order[j + 1] if j + 1 < count else None
                    low, high = i + 1, j
                elif j < i - 1:
                    b = order[i - 1]
                    d = order[j - 1] if j > 0 else None
                    low, high = j, i - 1
                else:
                    continue
                gain = cost(a, b) + cost(c, d) - cost(a, c) - cost(b, d)
                if gain > 1e-6:
                    order[low:high + 1] = order[low:high + 1][::-1]
                    for k in range(low, high + 1):
                        position[order[k]] = k
                    moves += 1
                    break
        moves += relocate(order, position, neighbours, cost)
        if moves == 0:
            break

    # a link that still crosses a macro tries every reversal that removes it
    changed = True
    while changed:
        changed = False
        for i in range(count - 1):
            if cost(order[i], order[i + 1]) < CROSSING_PENALTY:
                continue
            best = None
            for low, high in [(i + 1, j) for j in range(i + 1, count)] + [(j, i) for j in range(0, i + 1)]:
                before = order[low - 1] if low > 0 else None
                after = order[high + 1] if high + 1 < count else None
                gain = (cost(before, order[low]) + cost(order[high], after)
                        - cost(before, order[high]) - cost(order[low], after))
                if gain > 1e-6 and (best is None or gain > best[0]):
                    best = (gain, low, high)
            if best is not None:
                _, low, high = best
                order[low:high + 1] = order[low:high + 1][::-1]
                changed = True
    return order


def relocate(order, position, neighbours, cost):
    # move runs of one to three flops between two others where that is shorter
    moves = 0
    for length in (1, 2, 3):
        i = 0
        while i + length <= len(order):
            run = order[i:i + length]
            before = order[i - 1] if i > 0 else None
            after = order[i + length] if i + length < len(order) else None
            saved = cost(before, run[0]) + cost(run[-1], after) - cost(before, after)
            best = None
            for end in (run[0], run[-1]):
                for c in neighbours[end]:
                    j = position[c]
                    for k in (j, j - 1):
                        if k < -1 or i - 1 <= k < i + length:
                            continue
                        left = order[k] if k >= 0 else None
                        right = order[k + 1] if k + 1 < len(order) else None
                        for first, last in ((run[0], run[-1]), (run[-1], run[0])):
                            added = cost(left, first) + cost(last, right) - cost(left, right)
                            if saved - added > 1e-6 and (best is None or saved - added > best[0]):
                                best = (saved - added, right, left, first == run[0])
            if best is None:
                i += 1
                continue
            _, right, left, forward = best
            del order[i:i + length]
            j = order.index(right) if right is not None else len(order)
            order[j:j] = run if forward else run[::-1]
            for k in range(min(i, j), len(order)):
                position[order[k]] = k
            moves += 1
    return moves


def fix_end(order, points, macros, first_stage):
    # reverse a short prefix so that the path does not begin on a synchronizer first stage
    for j, node in enumerate(order):
        if first_stage[node]:
            continue
        if j == 0:
            return order
        if j + 1 == len(order) or not crosses(macros, points[order[0]], points[order[j + 1]]):
            order[:j + 1] = order[:j + 1][::-1]
            return order
    raise SystemExit("scan: no start for a chain that is not a synchronizer first stage")


def cut(order, chains, first_stage, open_link):
    # cuts stay within 4% of even lengths, and fall on a link that crosses a macro where one is in reach
    count = len(order)
    size = count / chains
    reach = int(size * 0.04) + 1
    bounds = [0]
    for chain in range(1, chains):
        nominal = int(round(chain * size))
        shifts = sorted(range(-reach, reach + 1), key=lambda shift: (open_link(nominal + shift), abs(shift)))
        for shift in shifts:
            point = nominal + shift
            if bounds[-1] < point < count and not first_stage[order[point - 1]] and not first_stage[order[point]]:
                bounds.append(point)
                break
        else:
            raise SystemExit("scan: no cut near position %d avoids a synchronizer first stage" % nominal)
    bounds.append(count)
    return [order[bounds[k]:bounds[k + 1]] for k in range(chains)]


def share_chains(counts, total):
    flops = sum(counts.values())
    exact = {domain: total * count / flops for domain, count in counts.items()}
    share = {domain: max(1, int(value)) for domain, value in exact.items()}
    for domain in sorted(exact, key=lambda name: exact[name] - int(exact[name]), reverse=True):
        if sum(share.values()) >= total:
            break
        share[domain] += 1
    if sum(share.values()) != total:
        raise SystemExit("scan: %d chains cannot be shared over %d domains" % (total, len(counts)))
    return share


def main():
    flop_file, chain_file, total = sys.argv[1], sys.argv[2], int(sys.argv[3])
    core, macros, flops = read_flops(flop_file)
    by_domain = defaultdict(list)
    for flop in flops:
        by_domain[flop[3]].append(flop)
    share = share_chains({domain: len(members) for domain, members in by_domain.items()}, total)

    chains = []
    for domain in sorted(by_domain):
        members = by_domain[domain]
        points = [outside(macros, x, y) for _, x, y, _, _ in members]
        first_stage = [first for _, _, _, _, first in members]
        order = improve(serpentine(points, core, macros), points, macros)
        order = fix_end(order, points, macros, first_stage)
        order = fix_end(order[::-1], points, macros, first_stage)[::-1]
        def open_link(point):
            return 0 < point < len(order) and not crosses(macros, points[order[point - 1]], points[order[point]])
        pieces = cut(order, share[domain], first_stage, open_link)
        crossing = sum(crosses(macros, points[piece[k]], points[piece[k + 1]])
                       for piece in pieces for k in range(len(piece) - 1))
        if crossing:
            raise SystemExit("scan: %d links in %s still cross a macro" % (crossing, domain))
        wire = sum(abs(points[piece[k]][0] - points[piece[k + 1]][0]) + abs(points[piece[k]][1] - points[piece[k + 1]][1])
                   for piece in pieces for k in range(len(piece) - 1))
        lengths = [len(piece) for piece in pieces]
        print("scan: %-5s %6d flops in %2d chains of %d to %d, %d synchronizer first stages kept off the ends, %.0f um of links"
              % (domain, len(members), len(pieces), min(lengths), max(lengths), sum(first_stage), wire))
        for piece in pieces:
            chains.append((domain, [members[index][0] for index in piece]))

    with open(chain_file, "w") as handle:
        handle.write("# chain INDEX domain DOMAIN length N, then its flops from scan_in to scan_out\n")
        for index, (domain, names) in enumerate(chains):
            handle.write("chain %d domain %s length %d\n" % (index, domain, len(names)))
            for name in names:
                handle.write(name + "\n")
            handle.write("end\n")


if __name__ == "__main__":
    main()
