#!/usr/bin/env bash
# ============================================================================
# power_analysis_bad.sh  Power analysis on broken activity and power tables
# ============================================================================
# Passes only if the power analysis refuses each broken copy of one
# sign-off folder with the message for its fault.

set -euo pipefail

folder=${FOLDER:-build/signoff/spc}
def=${DEF:-build/spc/base/final.def}
work=${WORK:-build/power_analysis}/bad
python=${PYTHON:-python3}
pin=u_phase.u_rt.u_macro.clk0
for file in report.json power/instances.tsv power/macro0.lib activity/activity.tcl; do
  if [[ ! -s $folder/$file ]]; then
    echo "no file at $folder/$file" >&2
    exit 1
  fi
done
rm -rf "$work"

# Copies
make_copy() {
  local copy=$work/$1
  mkdir -p "$copy/power" "$copy/activity"
  for file in report.json power/instances.tsv power/macro0.lib activity/activity.tcl; do
    ln -s "$(realpath "$folder/$file")" "$copy/$file"
  done
}
for case in gated tied_high no_extra_edge short_line no_pin wrong_total; do
  make_copy $case
done

# Gated activity
# Each SRAM clock pin gets the edges a gate enabled by its select gives: the
# selected cycles, and one more per write burst. This copy must pass, so
# that the refusal of the copy whose RT write clock runs every cycle is
# that clock's alone.
rm "$work/gated/activity/activity.tcl"
"$python" - "$folder" "$work/gated/activity/activity.tcl" <<'PY'
import json
import math
import re
import sys

folder, target = sys.argv[1:]
seconds = json.load(open(folder + "/report.json"))["figures"]["workload_ns"] * 1e-9
lines = open(folder + "/activity/activity.tcl").read().splitlines()
values = {}
for line in lines:
    match = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', line)
    if match:
        values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
cycles = values["clk"][0] * seconds / 2
changed = 0
for number, line in enumerate(lines):
    match = re.match(r'set "::so::activity\((\S+\.u_macro)\.clk([01])\)"', line)
    if not match:
        continue
    select_rate, select_duty = values["%s.csb%s" % match.groups()]
    edges = (1 - select_duty) * cycles
    if match.group(2) == "0":
        edges += math.ceil(round(select_rate * seconds) / 2)
    lines[number] = 'set "::so::activity(%s.clk%s)" {%g %g}' % (
        match.group(1), match.group(2), 2 * edges / seconds, edges / cycles / 2)
    changed += 1
if changed != 14:
    sys.exit("%d SRAM clock pins in the activity, not 14" % changed)
open(target, "w").write("\n".join(lines) + "\n")
PY

# Write clock tied on
rm "$work/tied_high/activity/activity.tcl"
clock=$(sed -n 's/^set "::so::activity(clk)" //p' "$folder/activity/activity.tcl")
awk -v pin="$pin" -v values="$clock" '
  index($0, "set \"::so::activity(" pin ")\"") == 1 { $0 = "set \"::so::activity(" pin ")\" " values; done++ }
  { print }
  END { if (done != 1) exit 1 }
' "$work/gated/activity/activity.tcl" > "$work/tied_high/activity/activity.tcl"

# The power table and the total follow the running clock, as they would in a
# layout whose write enable is tied high.
rm "$work/tied_high/power/instances.tsv" "$work/tied_high/report.json"
"$python" - "$folder" "$work/tied_high" "$pin" <<'PY'
import json
import re
import sys

folder, target, pin = sys.argv[1:]
instance, port = pin.rsplit(".", 1)
liberty = open(folder + "/power/macro0.lib").read()
body = liberty[liberty.index("pin(%s)" % port):]
energy = float(re.search(r'rise_power\(scalar\)\{\s*values\("([^"]+)"', body.replace(" ", "")).group(1)) * 1e-12
rates = {}
for name in (pin, "clk"):
    line = next(line for line in open(target + "/activity/activity.tcl")
                if line.startswith('set "::so::activity(%s)"' % name))
    rates[name] = float(line.split("{")[1].split()[0])
old_rate = next(float(line.split("{")[1].split()[0]) for line in open(folder + "/activity/activity.tcl")
                if line.startswith('set "::so::activity(%s)"' % pin))
added = (rates[pin] - old_rate) * energy
lines = open(folder + "/power/instances.tsv").read().splitlines()
changed = 0
for number, line in enumerate(lines):
    fields = line.split("\t")
    if fields[0] == instance:
        fields[2] = repr(float(fields[2]) + added)
        fields[5] = repr(float(fields[5]) + added)
        lines[number] = "\t".join(fields)
        changed += 1
if changed != 1:
    sys.exit("no row for %s in the power table" % instance)
open(target + "/power/instances.tsv", "w").write("\n".join(lines) + "\n")
report = json.load(open(folder + "/report.json"))
report["figures"]["power_mw"] += added * 1e3
json.dump(report, open(target + "/report.json", "w"), indent=1)
PY

# Write clock without its edge after each write, as with a gate enabled by
# the write select alone
rm "$work/no_extra_edge/activity/activity.tcl"
"$python" - "$folder" "$work/gated/activity/activity.tcl" "$work/no_extra_edge/activity/activity.tcl" "$pin" <<'PY'
import json
import sys

folder, source, target, pin = sys.argv[1:]
seconds = json.load(open(folder + "/report.json"))["figures"]["workload_ns"] * 1e-9
lines = open(source).read().splitlines()
values = {}
for line in lines:
    if line.startswith('set "::so::activity('):
        name = line.split("(", 1)[1].split(")", 1)[0]
        values[name] = [float(value) for value in line.split("{")[1].rstrip("}").split()]
cycles = values["clk"][0] * seconds / 2
select_rate, select_duty = values[pin.rsplit(".", 1)[0] + ".csb0"]
edges = (1 - select_duty) * cycles
key = 'set "::so::activity(%s)"' % pin
lines = [key + " {%g %g}" % (2 * edges / seconds, edges / cycles / 2) if line.startswith(key) else line
         for line in lines]
open(target, "w").write("\n".join(lines) + "\n")
PY

# Short line
rm "$work/short_line/power/instances.tsv"
awk -F '\t' 'NR == 500 { $0 = $1 "\t" $2 "\t" $3 } { print }' "$folder/power/instances.tsv" \
  > "$work/short_line/power/instances.tsv"

# Missing select
rm "$work/no_pin/activity/activity.tcl"
grep -v '^set "::so::activity(u_phase.u_rt.u_macro.csb1)"' "$folder/activity/activity.tcl" \
  > "$work/no_pin/activity/activity.tcl"

# Wrong total
rm "$work/wrong_total/report.json"
"$python" - "$folder/report.json" "$work/wrong_total/report.json" <<'PY'
import json
import sys

report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] += 1.0
json.dump(report, open(sys.argv[2], "w"), indent=1)
PY

# Runs
run() {
  local case=$1
  shift
  local status=0
  "$python" scripts/power_analysis.py "$work/$case" "$def" --output "$work/$case.txt" "$@" \
    > "$work/$case.log" 2>&1 || status=$?
  echo "$status"
}

status=$(run gated --require-sram-gating)
if [[ $status -ne 0 ]] || ! grep -q "^pass: all 14 SRAM clock pins run within their selects" "$work/gated.log"; then
  tail -5 "$work/gated.log"
  echo "the power analysis did not pass an activity with every SRAM port gated (exit $status)" >&2
  exit 1
fi

failures=0
expect() {
  local case=$1 pattern=$2
  shift 2
  local status
  status=$(run "$case" "$@")
  if [[ $status -eq 0 ]] || ! grep -q -- "$pattern" "$work/$case.log"; then
    tail -5 "$work/$case.log"
    echo "$case: exit $status, expected a failure with '$pattern'" >&2
    failures=$((failures + 1))
  else
    echo "$case: refused, $(tail -1 "$work/$case.log")"
  fi
}
expect tied_high \
  "^power_analysis: SRAM clock edges outside what the selects allow on 1 pins: $pin runs [0-9]* clock edges but port 0 is selected [0-9]* cycles" \
  --require-sram-gating
expect no_extra_edge \
  "^power_analysis: SRAM clock edges outside what the selects allow on 1 pins: $pin runs [0-9]* clock edges but port 0 is selected [0-9]* cycles in [0-9]* bursts (at least" \
  --require-sram-gating
expect short_line "^power_analysis: .*instances.tsv line 500: 3 fields, expected 6"
expect no_pin "^power_analysis: the activity has no pin u_phase.u_rt.u_macro.csb1"
expect wrong_total "^power_analysis: classes sum to [0-9.]* mW against power_mw [0-9.]*"

if [[ $failures -ne 0 ]]; then
  echo "$failures broken inputs passed the power analysis" >&2
  exit 1
fi
echo "power analysis refused every broken input, as it must"
