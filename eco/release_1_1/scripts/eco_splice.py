#!/usr/bin/env python3
# ============================================================================
# eco_splice.py  Routing of the touched nets into the patched DEF
# ============================================================================
"""Replace the routing of the touched nets in the patched DEF.

The patched DEF (ECO_DEF_IN) keeps every line but the routing statements of
the nets listed in ECO_NETS, which are taken from the DEF of the ECO route
(ECO_ROUTED_DEF). The result is written to ECO_DEF_OUT.
"""

import os
import re
import sys

ROUTING = re.compile(r"\s*\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
ROUTING_WORD = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
VIA_USE = re.compile(r"\)\s+(\S+)(?:\s+(?:N|S|E|W|FN|FS|FE|FW))?\s*$")


def fail(message):
    sys.exit("eco_splice: " + message)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail("%s is not set" % name)
    return value


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))


def section_span(text, name, path):
    start = re.search(r"^%s\s+\d+\s*;[^\n]*\n" % name, text, re.M)
    end = re.search(r"^END %s\b" % name, text, re.M)
    if not start or not end or end.start() < start.end():
        fail("%s has no %s section" % (path, name))
    return start.end(), end.start()


def split_entries(body, path):
    """Entries of a NETS section as (name, lines), in the order of the file."""
    entries, lines = [], None
    for line in body.splitlines(keepends=True):
        if lines is None:
            if not line.strip():
                entries.append((None, [line]))
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if not match:
                fail("%s: line outside a net: %r" % (path, line))
            name, lines = match.group(1), []
        lines.append(line)
        if line.rstrip().endswith(";"):
            entries.append((name, lines))
            lines = None
    if lines is not None:
        fail("%s: net %s has no end" % (path, name))
    return entries


def split_routing(name, lines, path):
    """Lines before the routing statements, the routing lines and the rest."""
    head, routing, tail = [], [], []
    for line in lines:
        if ROUTING.match(line) or (routing and not tail and line.lstrip().startswith("NEW ")):
            routing.append(line)
        elif routing:
            tail.append(line)
        else:
            head.append(line)
    # Routing that starts within a line, or runs on over several, would be
    # taken for other statements and kept
    if ROUTING_WORD.search("".join(head)) or any(not line.lstrip().startswith("+") for line in tail):
        fail("%s: net %s is not written one routing statement a line" % (path, name))
    return head, routing, tail


def strip_end(lines):
    """The lines without the closing semicolon of the entry."""
    last = re.sub(r"\s*;\s*$", "", lines[-1])
    return lines[:-1] + ([last + "\n"] if last.strip() else [])


def connections(lines):
    return sorted(CONNECTION.findall("".join(lines)))


def defined_vias(text, path):
    match = re.search(r"^VIAS\s+\d+\s*;\n(.*?)^END VIAS", text, re.M | re.S)
    if not match:
        return {}
    vias = {}
    for statement in match.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if name:
            vias[name.group(1)] = " ".join(statement.split())
    return vias


def main():
    patched_path = setting("ECO_DEF_IN")
    routed_path = setting("ECO_ROUTED_DEF")
    nets_path = setting("ECO_NETS")
    out_path = setting("ECO_DEF_OUT")

    touched = [line.strip() for line in read(nets_path).splitlines() if line.strip()]
    if not touched:
        fail("no touched nets in %s" % nets_path)
    if len(set(touched)) != len(touched):
        fail("%s names a net twice" % nets_path)

    patched = read(patched_path)
    routed = read(routed_path)
    start, end = section_span(patched, "NETS", patched_path)
    entries = split_entries(patched[start:end], patched_path)
    routed_start, routed_end = section_span(routed, "NETS", routed_path)
    routed_entries = {name: lines for name, lines
                      in split_entries(routed[routed_start:routed_end], routed_path) if name}

    # Vias of the new routing must be the kit's or the patched DEF's own
    patched_vias = defined_vias(patched, patched_path)
    routed_vias = defined_vias(routed, routed_path)

    replaced = {}
    for name in touched:
        if name not in routed_entries:
            fail("touched net %s is not in %s" % (name, routed_path))
        _, routing, tail = split_routing(name, strip_end(routed_entries[name]), routed_path)
        if tail:
            fail("%s: net %s has statements after its routing" % (routed_path, name))
        for line in routing:
            via = VIA_USE.search(line.rstrip())
            if via and via.group(1) in routed_vias \
                    and routed_vias[via.group(1)] != patched_vias.get(via.group(1)):
                fail("net %s uses via %s, which %s does not define" % (name, via.group(1), patched_path))
        replaced[name] = routing

    # Splice
    found = set()
    spliced = []
    for name, lines in entries:
        if name not in replaced:
            spliced.extend(lines)
            continue
        if name in found:
            fail("%s has net %s twice" % (patched_path, name))
        found.add(name)
        head, _, tail = split_routing(name, strip_end(lines), patched_path)
        routed_head = split_routing(name, strip_end(routed_entries[name]), routed_path)[0]
        if connections(head) != connections(routed_head):
            fail("net %s has other connections in %s than in %s" % (name, routed_path, patched_path))
        body = head + replaced[name] + tail
        body[-1] = body[-1].rstrip("\n") + " ;\n"
        spliced.extend(body)
    missing = sorted(set(replaced) - found)
    if missing:
        fail("touched nets not in %s: %s" % (patched_path, " ".join(missing)))

    result = patched[:start] + "".join(spliced) + patched[end:]

    # Everything but the touched nets' entries must be the patched DEF's
    kept_in = [(n, l) for n, l in entries if n not in replaced]
    out_start, out_end = section_span(result, "NETS", out_path)
    out_entries = split_entries(result[out_start:out_end], out_path)
    kept_out = [(n, l) for n, l in out_entries if n not in replaced]
    routed_lines = {n: l for n, l in out_entries if n in replaced}
    if kept_out != kept_in or result[:out_start] != patched[:start] \
            or result[out_end:] != patched[end:]:
        fail("the splice changed lines outside the touched nets")

    temporary = out_path + ".part"
    with open(temporary, "w") as handle:
        handle.write(result)
    os.replace(temporary, out_path)

    changed = sum(1 for name, lines in entries if name in replaced
                  and "".join(lines) != "".join(routed_lines[name]))
    print("spliced %d touched nets into %s (%d changed), %d other nets kept"
          % (len(replaced), out_path, changed, sum(1 for n, _ in kept_in if n)))


if __name__ == "__main__":
    main()
