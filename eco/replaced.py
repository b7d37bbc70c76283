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
print("  # the new registers, which join the clock trees' leaf nets")
for name in sorted(registers):
    print('  "%s",' % name)
print("  # the old logic that the ECO's logic replaces")
for name in sorted(removed):
    print('  "%s",' % name)
print("]")
