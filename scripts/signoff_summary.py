#!/usr/bin/env python3
# ============================================================================
# signoff_summary.py  Verdict and figures of one outline's sign-off
# ============================================================================
"""Usage: python3 scripts/signoff_summary.py REPORT.json OUT.json

Run from the project's root. Exits with 1 when the report is not of the
files as they are now, and with 2 when it cannot be read in full.
"""

import hashlib
import json
import sys
from pathlib import Path

BENCH_FIGURES = {
    "line_cycles": "bench_line_cycles",
    "latency_cycles": "bench_max_latency_cycles",
}


def stop(message, code):
    print(f"signoff_summary: {message}", file=sys.stderr)
    sys.exit(code)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 3:
        stop(__doc__.splitlines()[0], 2)
    report_path, out_path = sys.argv[1:]
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        stop(f"cannot read {report_path}: {error}", 2)

    for key in ("name", "version", "verdict", "figures", "inputs"):
        if key not in report:
            stop(f"{report_path} has no '{key}'", 2)
    figures = report["figures"]
    for name, figure in BENCH_FIGURES.items():
        if not isinstance(figures.get(figure), (int, float)):
            stop(f"{report_path} has no figure {figure} for {name}", 2)

    # The report must be of the layout, constraints and sources as they are
    stale = []
    for path, digest in sorted(report["inputs"].items()):
        if not Path(path).is_file():
            stale.append(f"{path}: missing")
        elif sha256(path) != digest:
            stale.append(f"{path}: changed since the sign-off run")
    if stale:
        for line in stale:
            print(f"STALE {line}")
        stop(f"{report_path} is not of the files as they are now", 1)

    summary = {
        "name": report["name"],
        "signoff_version": report["version"],
        "verdict": report["verdict"],
        "not_run": report.get("not_run", []),
        **{name: figures[figure] for name, figure in BENCH_FIGURES.items()},
        "inputs": report["inputs"],
        "figures": figures,
    }
    Path(out_path).write_text(json.dumps(summary, indent=2) + "\n")
    print(f"{report['name']}: {report['verdict']}, "
          f"line {figures[BENCH_FIGURES['line_cycles']]:g} cycles, "
          f"latency {figures[BENCH_FIGURES['latency_cycles']]:g} cycles, "
          f"{len(report['inputs'])} inputs unchanged")


if __name__ == "__main__":
    main()
