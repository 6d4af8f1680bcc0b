#!/usr/bin/env bash
# ============================================================================
# signoff_summary_stale.sh  Sign-off summary of a report of another layout
# ============================================================================
# Writes a copy of the sign-off report that gives another checksum for the
# final GDS, and passes only if the summary refuses it.

set -euo pipefail

: "${REPORT:?REPORT must name a sign-off report}"
: "${WORK:?WORK must name a folder for the test}"
python=${PYTHON:-python3}
work=$WORK/stale_report
mkdir -p "$work"

"$python" - "$REPORT" "$work/report.json" <<'PY'
import json
import sys

report = json.load(open(sys.argv[1]))
changed = [path for path in report["inputs"] if path.endswith("final.gds")]
if len(changed) != 1:
    sys.exit(f"{sys.argv[1]} lists {len(changed)} final GDS files")
report["inputs"][changed[0]] = "0" * 64
json.dump(report, open(sys.argv[2], "w"), indent=1)
PY

status=0
"$python" scripts/signoff_summary.py "$work/report.json" "$work/summary.json" \
  > "$work/summary.txt" 2>&1 || status=$?
if [[ $status -ne 1 ]]; then
  cat "$work/summary.txt"
  echo "the sign-off summary gave exit $status on a report of another layout, not 1" >&2
  exit 1
fi
grep -q "^STALE .*final.gds: changed" "$work/summary.txt"
echo "sign-off summary refused a report of another layout, as it must"
