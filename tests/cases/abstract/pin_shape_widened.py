# widens the first RECT of the first signal pin by one grid step
import sys

lines = open(sys.argv[1]).read().splitlines()
inside = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        inside = True
    elif inside and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
        inside = False
    elif inside and words[:1] == ["RECT"]:
        values = [float(word) for word in words[1:5]]
        values[2] += 0.001
        lines[index] = line[:len(line) - len(line.lstrip())] + "RECT " + " ".join(f"{value:.3f}" for value in values) + " ;"
        break
else:
    sys.exit("no signal pin shape found")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
