import argparse


def read_spef(path):
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                section = None
                name = names.get(words[1], words[1])
                net = nets[name] = {"total": float(words[2]), "ground": 0.0, "coupling": 0.0, "ohms": 0.0, "resistors": 0}
            elif key in ("*CONN", "*END"):
                section = None
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif section == "map" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif section == "cap":
                if len(words) == 3:
                    net["ground"] += float(words[2])
                else:
                    net["coupling"] += float(words[3])
            elif section == "res":
                net["ohms"] += float(words[3])
                net["resistors"] += 1
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--nets", help="file of net names, one a line, in path order")
    args = parser.parse_args()
    handoff = read_spef(args.handoff)
    signoff = read_spef(args.signoff)

    # whole design, nets in both files
    common = [name for name in handoff if name in signoff]
    for label, chosen in (("all nets", common), ("clock nets", [n for n in common if "clk" in n])):
        first = sum(handoff[n]["total"] for n in chosen) * 1e3
        second = sum(signoff[n]["total"] for n in chosen) * 1e3
        print("%-10s %6d nets  hand-off %10.1f fF  sign-off %10.1f fF  ratio %.3f" % (label, len(chosen), first, second, first / second))
    ratios = sorted(handoff[n]["total"] / signoff[n]["total"] for n in common if signoff[n]["total"] > 0)
    print("net by net, hand-off over sign-off total capacitance: median %.3f, quartiles %.3f and %.3f"
          % (ratios[len(ratios) // 2], ratios[len(ratios) // 4], ratios[3 * len(ratios) // 4]))
    only = len(handoff) - len(common), len(signoff) - len(common)
    print("nets in one file only: hand-off %d, sign-off %d" % only)

    if args.nets:
        print()
        print("%-46s %9s %9s %9s %9s %9s %9s" % ("net", "C hand", "C sign", "Cc sign", "R hand", "R sign", "dC %"))
        for name in [line.strip() for line in open(args.nets) if line.strip()]:
            first, second = handoff.get(name), signoff.get(name)
            if first is None or second is None:
                print("%-46s missing in %s" % (name, "hand-off" if first is None else "sign-off"))
                continue
            print("%-46s %9.3f %9.3f %9.3f %9.1f %9.1f %9.1f" % (
                name[-46:], first["total"] * 1e3, second["total"] * 1e3, second["coupling"] * 1e3,
                first["ohms"], second["ohms"], 100.0 * (first["total"] / second["total"] - 1)))


main()
