# check: views-read-chains
# view: VIEW_CHAINS
# expect: chain 9: length
import re
import sys

source, target = sys.argv[1:3]
with open(source) as channel:
    text = channel.read()

# chain 9 is described one flop short
line = re.search(r"^9 .*$", text, re.M)
if not line:
    sys.exit(f"no chain 9 in {source}")
edges = re.search(r"fall (\d+) then rise (\d+)\s+(\d+)", line.group(0))
if not edges:
    sys.exit("chain 9 has no falling-edge flops")
falling, rising, length = (int(value) for value in edges.groups())
shorter = line.group(0).replace(edges.group(0), f"fall {falling} then rise {rising - 1}  {length - 1:5d}")
text = text[:line.start()] + shorter + text[line.end():]

with open(target, "w") as channel:
    channel.write(text)
print(f"chain 9 described with {length - 1} flops")
