# drops the last RECT of the obstructions
import sys

lines = open(sys.argv[1]).read().splitlines()
start = next((index for index, line in enumerate(lines) if line.split()[:1] == ["OBS"]), None)
if start is None:
    sys.exit("no OBS section")
last = None
for index in range(start, len(lines)):
    words = lines[index].split()
    if words[:1] == ["RECT"]:
        last = index
    if words == ["END"]:
        break
if last is None:
    sys.exit("no obstruction shape")
del lines[last]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
