import sys

removed = []
registers = []
for line in open(sys.argv[1]):
    words = line.split()
    if words and words[0] == "removed":
        removed.append(words[1].replace("\\", ""))
    elif words and words[0] == "register":
        registers.append(words[1].replace("\\", ""))
if not removed or not registers:
    sys.exit("replaced: %s lists no removed cell or no new register" % sys.argv[1])

print("# written by make eco-replaced from the ECO's list of the cells that it changed")
print("[frozen]")
print("except = [")
print("  # the new count-saturated registers, which join the clock trees' leaf nets")
print('  "*.u_monitor.saturated$_SDFFE_PP0P_",')
print("  # the count registers' old next-state logic and read path, which the ECO's logic replaces")
for name in sorted(removed):
    print('  "%s",' % name)
print("]")
