# check: views-read-liberty
# view: VIEW_LIB_TT
# expect: TT rec_ready in setup
import re
import sys

source, target = sys.argv[1:3]
with open(source) as channel:
    text = channel.read()

# The setup arc of rec_ready is made 5 ps shorter than written, so the model
# promises more time than flat timing gives, by more than the tolerance.
start = text.find('pin("rec_ready")')
if start < 0:
    sys.exit(f"no pin rec_ready in {source}")
group = text.find("timing_type : setup_rising;", start)
end = text.find('pin("', start + 1)
if group < 0 or (end >= 0 and group > end):
    sys.exit(f"rec_ready has no setup_rising arc in {source}")
close = text.find("\n      }\n", group)


def shorter(match):
    return 'values("%.5f")' % (float(match.group(1)) - 5.0)


arc, count = re.subn(r'values\("([-0-9.]+)"\)', shorter, text[group:close])
if count != 2:
    sys.exit(f"expected a rise and a fall value in the setup arc, found {count}")
text = text[:group] + arc + text[close:]

with open(target, "w") as channel:
    channel.write(text)
print(f"{count} setup values of rec_ready made 5 ps shorter")
