# check: views-read-lef
# view: VIEW_LEF
# expect: pin shapes on M7 lie under the M7 obstruction
import re
import sys

source, target = sys.argv[1:3]
with open(source) as channel:
    text = channel.read()

# The abstract cuts the supply pins out of the M7 obstruction. This case puts
# one rectangle over the whole outline in place of the cut pieces.
size = re.search(r"\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
if not size:
    sys.exit(f"no SIZE in {source}")
start = text.index("\n  OBS")
m7 = re.compile(r"\n\s*LAYER M7 ;\n((?:\s*RECT\s+[^;]*;\n)+)").search(text, start)
if not m7:
    sys.exit(f"no M7 obstruction in {source}")
count = m7.group(1).count("RECT")
if count < 2:
    sys.exit(f"the M7 obstruction of {source} has {count} rectangle, so no pin is cut out of it")
whole = f"      RECT 0 0 {size.group(1)} {size.group(2)} ;\n"
text = text[:m7.start(1)] + whole + text[m7.end(1):]

with open(target, "w") as channel:
    channel.write(text)
print(f"the {count} rectangles of the M7 obstruction replaced by one over the outline")
