#!/usr/bin/env python3
# ============================================================================
# port_trace.py  Runs, file lists and comparison of port traces
# ============================================================================
"""Usage:
  python3 scripts/port_trace.py runs DESIGN.json
  python3 scripts/port_trace.py filelist DESIGN.json RTL_ROOT TRACE_TOP OUT.f
  python3 scripts/port_trace.py compare DESIGN.json REFERENCE_DIR CANDIDATE_DIR [RUN ...]

Run from the project's root. compare exits with 1 on any difference, and on
any run that is missing, cut short, failed or unreadable. Each RUN named
holds a case that the reference gets wrong: the reference must fail the
bench there and the candidate pass it, and that run is not compared.
"""

import json
import re
import sys
from pathlib import Path

DOMAINS = ("aclk", "clk")


class TraceError(Exception):
    pass


def stop(message):
    sys.exit(f"port_trace: {message}")


def load_design(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        stop(f"cannot read {path}: {error}")


# Runs of the bench
# Each run is named as sign-off names it, from its plusargs, and takes the
# first clock's period last.
def bench_runs(design):
    period = design["clocks"][0]["period_ns"]
    runs = []
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        name = ",".join(word.lstrip("+") for word in words)
        runs.append((name, words + [f"+period_ns={period}"]))
    if not runs:
        stop("the design names no bench runs")
    return runs


def command_runs(design_path):
    for name, plusargs in bench_runs(load_design(design_path)):
        print(name, " ".join(plusargs))


# File list
def command_filelist(design_path, rtl_root, trace_top, out_path):
    design = load_design(design_path)
    if design.get("inc") or design["bench"].get("inc") or design.get("defines") \
            or design["bench"].get("defines"):
        stop(f"{design_path} has include folders or defines, which the file list does not carry")
    lines = [str(Path(rtl_root) / name) for name in design["files"]]
    lines += design["bench"]["files"]
    lines.append(trace_top)
    for name in lines:
        if not Path(name).is_file():
            stop(f"{name} is missing")
    Path(out_path).write_text("\n".join(lines) + "\n")


# Trace reading
def read_trace(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise TraceError(f"no trace ({error.strerror})")
    if not text.strip():
        raise TraceError("empty trace")

    ports = {}
    samples = {domain: [] for domain in DOMAINS}
    end_cycle = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            raise TraceError(f"line {number} is blank")
        if end_cycle is not None:
            raise TraceError(f"line {number} follows the end line")
        kind = words[0]
        if kind == "ports":
            if len(words) < 3 or words[1] not in DOMAINS or words[1] in ports:
                raise TraceError(f"line {number}: bad port list")
            ports[words[1]] = [word for word in words[2:] if word != "|"]
        elif kind in DOMAINS:
            if kind not in ports:
                raise TraceError(f"line {number}: {kind} sample before its port list")
            values = [word for word in words[2:] if word != "|"]
            if len(values) != len(ports[kind]) or not words[1].isdigit():
                raise TraceError(f"line {number}: {kind} sample does not fit its port list")
            samples[kind].append((int(words[1]), values))
        elif kind == "end" and len(words) == 2 and words[1].isdigit():
            end_cycle = int(words[1])
        else:
            raise TraceError(f"line {number}: not a trace line")

    if end_cycle is None:
        raise TraceError("no end line, so the trace was cut short")
    for domain in DOMAINS:
        if domain not in ports:
            raise TraceError(f"no {domain} port list")
        if not samples[domain]:
            raise TraceError(f"no {domain} samples")
    return ports, samples, end_cycle


# Run outcome
# The simulator's own warnings may follow the bench's last line.
def check_run(run_dir):
    status_path = run_dir / "status"
    log_path = run_dir / "sim.log"
    if not status_path.is_file() or not log_path.is_file():
        raise TraceError("the run did not take place")
    status = status_path.read_text().strip()
    # The simulator's own warnings may follow the bench's last line
    lines = [line for line in log_path.read_text(errors="replace").splitlines()
             if line.strip() and not re.match(r"[\w.-]+: warning", line)]
    last = lines[-1] if lines else "(empty log)"
    if last != "BENCH PASS" or any(line == "BENCH FAIL" for line in lines):
        raise TraceError(f"the bench did not pass: last line '{last}', exit status {status}")
    if status != "0":
        raise TraceError(f"the simulator ended with exit status {status}")
    return read_trace(run_dir / "trace.txt")


# First difference of one domain, as (cycle, text), or None
def first_difference(domain, reference, candidate, names):
    ports, samples, _ = reference
    other_ports, other_samples, _ = candidate
    if ports[domain] != other_ports[domain]:
        return (0, f"{domain} port lists differ")
    ours = samples[domain]
    theirs = other_samples[domain]
    for index in range(min(len(ours), len(theirs))):
        (cycle, values), (other_cycle, other_values) = ours[index], theirs[index]
        if cycle != other_cycle:
            return (min(cycle, other_cycle),
                    f"{domain} edge {index} falls in cycle {cycle} in {names[0]}, {other_cycle} in {names[1]}")
        if values != other_values:
            changes = [f"{port} {a} in {names[0]}, {b} in {names[1]}"
                       for port, a, b in zip(ports[domain], values, other_values) if a != b]
            return (cycle, f"{domain} edge: " + "; ".join(changes))
    if len(ours) != len(theirs):
        shorter, longer = (names[0], names[1]) if len(ours) < len(theirs) else (names[1], names[0])
        index = min(len(ours), len(theirs))
        cycle = (ours if len(ours) > index else theirs)[index][0]
        return (cycle, f"{domain} trace of {shorter} ends before that of {longer}")
    return None


def command_compare(design_path, reference_dir, candidate_dir, *failing_runs):
    reference_root = Path(reference_dir)
    candidate_root = Path(candidate_dir)
    names = (reference_root.name, candidate_root.name)
    counts = {"same": 0, "differ": 0, "broken": 0, "mended": 0}
    runs = [name for name, _ in bench_runs(load_design(design_path))]
    for name in failing_runs:
        if name not in runs:
            stop(f"no bench run {name}")

    for name in runs:
        traces = []
        problems = []
        for root in (reference_root, candidate_root):
            try:
                traces.append(check_run(root / name))
            except TraceError as error:
                problems.append(f"{root.name}: {error}")
        if name in failing_runs:
            reference_failed = len(problems) == 1 and problems[0].startswith(
                f"{names[0]}: the bench did not pass")
            if reference_failed:
                counts["mended"] += 1
                print(f"run {name}: MENDED, {problems[0]}; {names[1]} passes")
            else:
                counts["broken"] += 1
                print(f"run {name}: BROKEN, expected a bench failure of {names[0]} alone, got "
                      + ("; ".join(problems) or "two passing runs"))
            continue
        if problems:
            counts["broken"] += 1
            print(f"run {name}: BROKEN " + "; ".join(problems))
            continue

        reference, candidate = traces
        differences = [difference for difference in
                       (first_difference(domain, reference, candidate, names) for domain in DOMAINS)
                       if difference]
        if not differences and reference[2] != candidate[2]:
            differences.append((min(reference[2], candidate[2]),
                                f"run ends in cycle {reference[2]} in {names[0]}, {candidate[2]} in {names[1]}"))
        if differences:
            counts["differ"] += 1
            cycle, text = min(differences, key=lambda difference: difference[0])
            print(f"run {name}: DIFFERS first at cycle {cycle}, {text}")
        else:
            counts["same"] += 1
            edges = ", ".join(f"{len(reference[1][domain])} {domain}" for domain in DOMAINS)
            print(f"run {name}: same, {edges} edges, ends at cycle {reference[2]}")

    verdict = "PASS" if counts["differ"] == 0 and counts["broken"] == 0 else "FAIL"
    print(f"port traces {verdict}: {names[1]} against {names[0]}, "
          f"{counts['same']} runs the same, {counts['mended']} mended, "
          f"{counts['differ']} differ, {counts['broken']} broken")
    return 0 if verdict == "PASS" else 1


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["runs"] and len(arguments) == 2:
        command_runs(arguments[1])
    elif arguments[:1] == ["filelist"] and len(arguments) == 5:
        command_filelist(*arguments[1:])
    elif arguments[:1] == ["compare"] and len(arguments) >= 4:
        sys.exit(command_compare(*arguments[1:]))
    else:
        stop(__doc__.strip())


if __name__ == "__main__":
    main()
