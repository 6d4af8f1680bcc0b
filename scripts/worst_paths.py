#!/usr/bin/env python3
# ============================================================================
# worst_paths.py  Worst path of a timing report, in a few lines
# ============================================================================
"""Summarize the path of least slack in a full-format timing report.

Prints start and end, slack, the clock arrivals at both ends, the data path's
delay and its largest stage, so that a run record can say what dominates.
"""

import re
import sys

ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?(?:[-\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")


def fail(message):
    sys.exit("worst_paths: " + message)


def parse_paths(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        check = re.search(r"^Endpoint: \S+\s*\n\s*\(([^)]*)\)", block, re.M)
        slack = re.search(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            fail("no slack in the path from %s to %s" % (start, end))
        arrival, required = block.split("data arrival time", 1)
        rows = [ROW.match(line) for line in arrival.splitlines()]
        rows = [row for row in rows if row]
        if not rows:
            fail("no path rows from %s to %s" % (start, end))
        launch = None
        stages = []
        for index, row in enumerate(rows):
            delay, time, _, pin, cell = row.groups()
            if launch is None and cell and "/" in pin and index + 1 < len(rows) \
                    and rows[index + 1].group(4).startswith(pin.rsplit("/", 1)[0] + "/"):
                launch = float(time)
            if launch is not None and cell:
                stages.append((float(delay), pin, cell))
        capture = None
        for line in required.splitlines():
            row = ROW.match(line)
            if row and row.group(5) and row.group(4).rsplit("/", 1)[0] == end.rsplit("/", 1)[0]:
                capture = float(row.group(2))
        paths.append({
            "start": start, "end": end, "check": check.group(1) if check else "",
            "slack": float(slack.group(1)), "launch": launch, "capture": capture,
            "arrival": float(rows[-1].group(2)), "stages": stages})
    return paths


def main():
    if len(sys.argv) < 2:
        fail("usage: worst_paths.py REPORT...")
    for name in sys.argv[1:]:
        try:
            with open(name) as handle:
                text = handle.read()
        except OSError as error:
            fail("cannot read %s: %s" % (name, error))
        paths = parse_paths(text)
        if not paths:
            fail("no paths in %s" % name)
        worst = min(paths, key=lambda path: path["slack"])
        print("%s" % name)
        print("  slack %.3f ns, %s" % (worst["slack"], worst["check"]))
        print("  from  %s" % worst["start"])
        print("  to    %s" % worst["end"])
        if worst["launch"] is not None:
            data = worst["arrival"] - worst["launch"]
            largest = max(worst["stages"][1:] or worst["stages"], key=lambda stage: stage[0])
            print("  clock at start %.3f ns, data path %.3f ns in %d stages, largest %.3f ns at %s (%s)" % (
                worst["launch"], data, len(worst["stages"]), largest[0], largest[1], largest[2]))
        if worst["capture"] is not None:
            print("  clock at end %.3f ns (period edge included)" % worst["capture"])


if __name__ == "__main__":
    main()
