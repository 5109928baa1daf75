# swaps the shapes of the first two signal pins that lie on the north edge
import sys

lines = open(sys.argv[1]).read().splitlines()
height = None
found = []
pin = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["SIZE"]:
        height = float(words[3])
    elif words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
        pin = None
    elif pin and words[:1] == ["RECT"] and height is not None and abs(float(words[4]) - height) < 1e-6:
        found.append(index)
        pin = None
    if len(found) == 2:
        break
if len(found) != 2:
    sys.exit("no two signal pins on the north edge")
first, second = found
lines[first], lines[second] = lines[second], lines[first]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
