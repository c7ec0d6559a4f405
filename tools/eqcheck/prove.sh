#!/bin/bash
# Proof of a level's last netlist against its RTL with eqcheck, driven by
# tools/equiv.mk through the environment
set -euo pipefail

root=$(pwd)
out=$(mkdir -p "$EQUIV_OUT" && cd "$EQUIV_OUT" && pwd -P)
libs=$(for lib in $EQUIV_LIBS; do realpath "$lib"; done)
rm -rf "$out/inputs" "$out"/{report.json,eqcheck.log,run.log,time.txt,verdict.txt,verdict.failed}
mkdir -p "$out/inputs"

# Reference from the RTL, without the scan outputs that layout stitches
ref_options=(--top "$LEVEL" --findings "$out/inputs/findings.txt" -o "$out/inputs/reference.v")
for lib in $libs; do
  ref_options+=(--lib "$lib")
done
for module in ${EQUIV_BLACKBOXES:-}; do
  ref_options+=(--blackbox "$module")
done
for port in $EQUIV_REMOVE_PORTS; do
  ref_options+=(--remove-port "$port")
done
gatesyn ref "${ref_options[@]}" $EQUIV_FILES > "$out/reference.log" 2>&1 \
  || { tail -20 "$out/reference.log"; exit 1; }

# Netlist copy with the same ports, and the synthesis stages as hints
drop_options=()
for port in $EQUIV_REMOVE_PORTS; do
  drop_options+=(--port "$port")
done
python3 "$root/tools/eqcheck/drop_ports.py" --top "$LEVEL" "${drop_options[@]}" \
  "$EQUIV_NETLIST" "$out/inputs/netlist.v"
cp -r "$EQUIV_STAGES" "$out/inputs/stages"

# Job file. Two clocks switch the control rule off, so glitches and
# crossings between them are left to the crossing checks of sign-off. Where
# the reference holds an x (a read past the end of an array whose index
# register may start anywhere), golden_x lets the netlist give any value
# there, since no value of the x can match every start.
quote_list() { local item; for item in "$@"; do printf "'%s', " "$item"; done | sed 's/, $//'; }
clocks=($EQUIV_CLOCKS)
control_rule=on
if [ ${#clocks[@]} -gt 1 ]; then
  control_rule=off
fi
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$out/inputs/findings.txt"; then
  golden_x=dont_care
fi
sed -e "s|@TOP@|$LEVEL|" \
    -e "s|@LIBERTY@|$(quote_list $libs)|" \
    -e "s|@CLOCKS@|$(quote_list "${clocks[@]}")|" \
    -e "s|@CONSTANTS@|$EQUIV_CONSTANTS|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@BUDGET_S@|$EQUIV_BUDGET_S|" \
    "$root/tools/eqcheck/job.yaml.in" > "$out/job.yaml"

# The tool refuses paths through links and inputs beside the job, so it runs
# in the real folder with its inputs one folder below. Only exit 0 passes: a
# search that runs out of budget ends in 2 with no answer.
status=0
(cd "$out" && /usr/bin/time -f '%e s, %M kB' -o time.txt eqcheck --config job.yaml > run.log 2>&1) || status=$?
python3 - "$out" "$LEVEL" "$status" <<'PY' > "$out/verdict.part"
import json, pathlib, sys
out, level, status = pathlib.Path(sys.argv[1]), sys.argv[2], int(sys.argv[3])
try:
    report = json.loads((out / "report.json").read_text())
    verdict, claim = report.get("verdict", "no verdict"), report.get("claim") or report.get("why") or ""
    reasons = "; ".join(reason.get("detail", "") for reason in report.get("reasons") or [])
except (OSError, ValueError):
    verdict, claim, reasons = "no report", "", (out / "run.log").read_text()[-400:]
lines = (out / "time.txt").read_text().strip().splitlines() if (out / "time.txt").exists() else []
time = lines[-1] if lines else "no time"
word = "PASS" if status == 0 and verdict == "EQUIVALENT" else "FAIL"
print(f"{word} equivalence {level}: {verdict} (exit {status}, {time})")
print(f"  {claim if word == 'PASS' else reasons or claim}")
PY
cat "$out/verdict.part"
if [ "$status" -eq 0 ] && grep -q '^PASS' "$out/verdict.part"; then
  mv "$out/verdict.part" "$out/verdict.txt"
else
  mv "$out/verdict.part" "$out/verdict.failed"
  exit 1
fi
