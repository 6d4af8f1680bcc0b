#!/usr/bin/env python3
# ============================================================================
# gap_wires.py  Routed wires through the macro gaps and channels
# ============================================================================
"""Count the routed wires through the gaps and channels between macros.

A passage is a gap of the west macro column or the gap above the centre
column, crossed by wires running west to east, or a vertical strip or channel beside a macro column, crossed by wires
running south to north. Cut lines stand every 10 um along each passage, and
each passage reports its fullest one against the tracks that cross it there.
"""

import argparse
import bisect
import re
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROW_HEIGHT = 2.72


def fail(message):
    sys.exit("gap_wires: " + message)


def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    end = re.search(r"^END %s" % name, text, re.M)
    if not start or not end:
        fail("no %s section" % name)
    return text[start.end():end.start()]


def read_segments(text):
    """Horizontal and vertical wire segments of the regular nets."""
    across, along = [], []
    for entry in section(text, "NETS").split(";\n"):
        for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(met\d)\s+([^\n]*)", entry):
            last = None
            for x, y in POINT.findall(rest):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last and y == last[1] and x != last[0]:
                    across.append((layer, y, min(x, last[0]), max(x, last[0])))
                elif last and x == last[0] and y != last[1]:
                    along.append((layer, x, min(y, last[1]), max(y, last[1])))
                last = (x, y)
    if not across or not along:
        fail("no routed wires")
    return across, along


def read_tracks(text, direction):
    tracks = {}
    for start, count, step, layer in re.findall(
            r"^TRACKS %s (\d+) DO (\d+) STEP (\d+) LAYER (met\d) ;" % direction, text, re.M):
        tracks[layer] = [int(start) + i * int(step) for i in range(int(count))]
    return tracks


def cut_counts(segments, low, high, cuts, layers):
    """Segments lying inside (low, high) that pass each cut line, fullest first."""
    results = []
    for cut in cuts:
        counts = {}
        for layer, position, start, end in segments:
            if low < position < high and start < cut < end:
                counts[layer] = counts.get(layer, 0) + 1
        results.append((sum(counts.get(layer, 0) for layer in layers), cut, counts))
    return sorted(results, key=lambda result: -result[0])


def tracks_between(tracks, layer, low, high):
    values = tracks.get(layer)
    if values is None:
        fail("no tracks on %s" % layer)
    return bisect.bisect_left(values, high) - bisect.bisect_right(values, low)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--macro-width", type=float, default=683.10)
    parser.add_argument("--macro-height", type=float, default=416.54)
    args = parser.parse_args()
    with open(args.def_file) as handle:
        text = handle.read()

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width = round(args.macro_width * units)
    height = round(args.macro_height * units)
    step = 10 * units

    # Macros, columns and core
    macros = [(int(x), int(y)) for x, y in re.findall(
        r"- \S+ %s \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)" % SRAM, section(text, "COMPONENTS"))]
    if len(macros) != 7:
        fail("expected 7 macros, found %d" % len(macros))
    columns = sorted(set(x for x, _ in macros))
    if len(columns) != 3:
        fail("expected 3 macro columns, found %d" % len(columns))
    west, centre, east = columns
    column = sorted(y for x, y in macros if x == west)
    if len(column) != 3:
        fail("expected 3 macros in the west column, found %d" % len(column))
    rows = [tuple(int(value) for value in row) for row in re.findall(
        r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    if not rows:
        fail("no rows")
    core = (min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
            max(x + count * site for x, _, count, site in rows),
            max(y for _, y, _, _ in rows) + round(ROW_HEIGHT * units))
    pair = sorted(y for x, y in macros if x == centre)

    across, along = read_segments(text)
    across_tracks = read_tracks(text, "Y")
    along_tracks = read_tracks(text, "X")

    # Passages: name, segments, extent across the wires, extent along them
    gap_edges = [core[1]] + [edge for y in column for edge in (y, y + height)] + [core[3]]
    passages = []
    for name, (low, high) in zip(["below RB0", "RB0 to RT", "RT to RB1", "above RB1"],
                                 zip(gap_edges[0::2], gap_edges[1::2])):
        passages.append((name, across, across_tracks, ("met1", "met3"), low, high,
                         list(range(west + step // 2, west + width, step))))
    passages.append(("above PI2", across, across_tracks, ("met1", "met3"), pair[1] + height, core[3],
                     list(range(centre + step // 2, centre + width, step))))
    corridor = (pair[0] + height, pair[1])
    for name, low, high, spans in [
            ("west strip", core[0], west, [(core[1], core[3])]),
            ("west channel", west + width, centre, [(core[1], corridor[0]), (corridor[1], core[3])]),
            ("east channel", centre + width, east, [(core[1], corridor[0]), (corridor[1], core[3])])]:
        cuts = [cut for start, end in spans for cut in range(start + step // 2, end, step)]
        passages.append((name, along, along_tracks, ("met2", "met4"), low, high, cuts))

    print("core %.2f x %.2f um, cut lines every 10 um" %
          ((core[2] - core[0]) / units, (core[3] - core[1]) / units))
    print("%-13s %7s %8s %10s %10s %6s %7s" %
          ("passage", "size", "cut", "wires", "tracks", "used", "median"))
    for name, segments, tracks, layers, low, high, cuts in passages:
        results = cut_counts(segments, low, high, cuts, layers)
        total, cut, counts = results[0]
        median = results[len(results) // 2][0]
        capacity = max(1, sum(tracks_between(tracks, layer, low, high) for layer in layers))
        print("%-13s %7.2f %8.2f %4d + %-4d %4d + %-4d %5.0f%% %6.0f%%" % (
            name, (high - low) / units, cut / units, counts.get(layers[0], 0),
            counts.get(layers[1], 0), tracks_between(tracks, layers[0], low, high),
            tracks_between(tracks, layers[1], low, high),
            100.0 * total / capacity, 100.0 * median / capacity))


if __name__ == "__main__":
    main()
