#!/bin/sh
# One round of the ECO's next-state proof: eqcheck on the two cut netlists in FOLDER/in, and a
# verdict line in FOLDER/verdict.txt (equal, or differ with the indices of the points that differ)
set -u
folder=$(realpath "$1")
libs=$(echo 'source build/platform/platform.tcl; puts [join $::platform(libs_ss)]' | tclsh) || exit 5
args=""
for lib in $libs; do
  case $lib in *SEQ*|*fakeram*) ;; *) args="$args --lib $lib" ;; esac
done
rm -f "$folder/verdict.txt" "$folder/report.json"
cd "$folder" || exit 5
${EQCHECK:-eqcheck} in/old.v in/new.v --top cut --mode strict $args --report report.json --log eqcheck.log \
  --threads ${EQCHECK_THREADS:-8} --wall ${EQCHECK_WALL_S:-900} > run.log 2>&1
status=$?
grep -E '^(EQUIVALENT|NOT EQUIVALENT|INCONCLUSIVE)' run.log
python3 - "$status" <<'PYTHON' > verdict.txt
import json, re, sys
status = int(sys.argv[1])
report = json.load(open("report.json"))
if status == 0 and report.get("verdict") == "EQUIVALENT":
    print("equal")
elif status == 1 and report["comparison"]["differences"]:
    points = sorted(int(re.fullmatch(r"y\[(\d+)\]", item["golden"]).group(1)) for item in report["comparison"]["differences"])
    print("differ " + " ".join(str(point) for point in points))
else:
    print("none")
PYTHON
exit $status
