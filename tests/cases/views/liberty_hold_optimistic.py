# check: views-read-liberty
# view: VIEW_LIB_FF_EARLY
# expect: FF records out shortest delay
import re
import sys

source, target = sys.argv[1:3]
late_source = source.replace("_early.lib", ".lib")
if late_source == source:
    sys.exit(f"{source} is not an early library")
with open(source) as channel:
    text = channel.read()
with open(late_source) as channel:
    late_text = channel.read()


def delays(text):
    found = {}
    for pin in re.finditer(r'pin\("(rec_[a-z]+(?:\[\d+\])?)"\) \{', text):
        end = text.find('pin("', pin.end())
        body = text[pin.end():end if end >= 0 else len(text)]
        for kind in ("cell_rise", "cell_fall"):
            match = re.search(kind + r'\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)', body)
            if match:
                found[(pin.group(1), kind)] = (pin.end() + match.start(1), pin.end() + match.end(1), match.group(1))
    return found


# Every record output's early delays become its late ones, as in a model
# without an early library.
early = delays(text)
late = delays(late_text)
if not early or set(early) != set(late):
    sys.exit(f"the record outputs of {source} and {late_source} differ")
for key in sorted(early, key=lambda key: early[key][0], reverse=True):
    start, end, _ = early[key]
    text = text[:start] + late[key][2] + text[end:]

with open(target, "w") as channel:
    channel.write(text)
print(f"{len(early)} early delay tables of the record outputs given their late values")
