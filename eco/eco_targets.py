#!/usr/bin/env python3
# Writes the ECO configuration's [frozen] table and its own targets from the
# patch report, before the layout stage runs.

import json
import sys


def quoted(names):
    lines = []
    line = "  "
    for index, name in enumerate(names):
        piece = f'"{name}"' + (", " if index < len(names) - 1 else "")
        if len(line) + len(piece) > 116:
            lines.append(line.rstrip())
            line = "  "
        line += piece
    lines.append(line)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_targets.py PATCH.json OUT.toml")
    report = json.load(open(sys.argv[1]))
    added = report["cells_added"]
    removed = report["cells_removed"]
    touched = report["nets_touched"]
    registers = report["registers_new"]
    if report.get("check_mismatches"):
        sys.exit("the patch failed its own check")

    # Repair may add half as many cells again, as buffers of two nets each,
    # and the detailed router reroutes some neighbours of the nets that it
    # routes, counted as many again.
    repair = added // 2
    rerouted = 2 * (touched + 2 * repair)
    # The stage's last step swaps cells on failing paths to a faster Vt in
    # place. An endpoint that keeps its old cone behind a correction gains a
    # gate on that cone, so each changed endpoint may take up to five start
    # cells with it.
    resized = 5 * len(report["endpoints_changed"])
    text = f"""# written by eco/eco_targets.py from {sys.argv[1]}
# The ECO's frozen table and own targets. The patch adds {added} cells ({len(registers)} of them registers),
# removes {len(removed)} and touches {touched} nets.

[frozen]
start = "$start"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
{quoted(registers + removed)}]
reason = "the patch's new registers join the clock tree's leaf nets, and its removed cells drove only logic that the patch replaced"

[[goal]]
figure = "cells_added"
max = {added + repair}

[[goal]]
figure = "cells_removed"
max = {len(removed)}

[[goal]]
figure = "cells_resized"
max = {resized}

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = {rerouted}
"""
    with open(sys.argv[2], "w") as channel:
        channel.write(text)


if __name__ == "__main__":
    main()
