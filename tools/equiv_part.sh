#!/usr/bin/env bash
# Proves the scan-stitched netlist of the placed partition equal to its RTL in mission mode.
set -uo pipefail

project=${PROJECT_DIR:?}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
design_db=${EQUIV_DB:?}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL:-300}
synth_exe=${SYNTH_EXE:-gatesyn}
pnr_exe=${PNR_EXE:-laypnr}
equiv_exe=${EQUIV_EXE:-eqcheck}
lib_dir=$platform/lib/NLDM
macro_libs="$lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib"
started=$SECONDS

fail() {
  echo "equiv-part: FAIL ($*)"
  exit 1
}

# The checker refuses paths through a symbolic link, and build/ is one.
mkdir -p "${EQUIV_WORK:?}" || fail "no work folder $EQUIV_WORK"
work=$(realpath "$EQUIV_WORK")
rm -rf "$work/in" "$work/synth" "$work"/*.log "$work/report.json" "$work/job.yaml"
mkdir -p "$work/in" "$work/synth"
cd "$work" || fail "no work folder $work"

mapfile -t sources < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
  "$project/designs/pdcch_part.json")
[ ${#sources[@]} -gt 0 ] || fail "no RTL files in designs/pdcch_part.json"
sources=("${sources[@]/#/$project/}")

# LIBRARIES
# The SS views that synthesis reads, RVT first, then the register files.
libs=()
for vt in RVT LVT SLVT; do
  for family in AO INVBUF OA SIMPLE; do
    libs+=($lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz)
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=($macro_libs)
for lib in "${libs[@]}"; do [ -f "$lib" ] || fail "missing library $lib"; done

# NETLIST
# The scan outputs leave the candidate, as they leave the reference. The exit latches then drive
# nothing, and the tap cells have no function.
if [ -n "${EQUIV_NETLIST:-}" ]; then
  cp "$EQUIV_NETLIST" in/net.v || fail "no netlist $EQUIV_NETLIST"
else
  [ -f "$design_db" ] || fail "no placed database $design_db"
  cat > synth/write_netlist.tcl <<EOF
read_db $design_db
foreach port [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [\$port getName]]} { odb::dbBTerm_destroy \$port }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $work/in/net.v
EOF
  "$pnr_exe" -exit synth/write_netlist.tcl > write_netlist.log 2>&1 || fail "netlist not written, see $work/write_netlist.log"
fi

# BROKEN CANDIDATE
# EQUIV_BREAK_PORT names an output whose driving cell becomes an inverter, for the run that must fail.
if [ -n "${EQUIV_BREAK_PORT:-}" ]; then
  python3 - "$work/in/net.v" "$EQUIV_BREAK_PORT" <<'EOF' || fail "no cell drives $EQUIV_BREAK_PORT"
import re, sys
path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
pattern = re.compile(r"\b\w+_ASAP7_75t_(\w+)(\s+\S+\s*\(\.A\([^()]*\),\s*\.Y\(" + re.escape(port) + r"\)\);)")
text, count = pattern.subn(lambda m: "INVx2_ASAP7_75t_" + m.group(1) + m.group(2), text, count=1)
if count != 1:
    sys.exit(1)
open(path, "w").write(text)
print(f"equiv-part: the driver of {port} is now an inverter")
EOF
fi

# REFERENCE
# Library cells (clock gates, register files) stay instances and are compared at their pins.
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
"$synth_exe" ref --top pdcch_part "${lib_flags[@]}" --remove-port scan_out --threads "$threads" \
  --findings in/ref.findings -o in/ref.v "${sources[@]}" > ref.log 2>&1 || fail "no reference, see $work/ref.log"
grep -q '^stop' in/ref.findings && fail "reference stopped, see $work/in/ref.findings"

# SYNTHESIS STAGES
# Synthesis is run once more with its inner stages written, which guide the search. Without them
# the search ran out of time. The same run gives the same netlist byte for byte, so the stages
# belong to the placed netlist exactly when the two netlists agree.
cat > synth/stages.tcl <<'EOF'
rename synthesize synthesize_plain
proc synthesize {args} { synthesize_plain {*}$args -stages $::env(EQUIV_STAGES) }
source $::env(EQUIV_SYNTH_SCRIPT)
EOF
(cd synth && EQUIV_STAGES="$work/in/stages" EQUIV_SYNTH_SCRIPT="$project/tools/synth.tcl" \
  SYNTH_TOP=pdcch_part SYNTH_FILES="${sources[*]}" SYNTH_SDC="$project/constraints/pdcch_part/func.sdc" \
  SYNTH_NETLIST="$work/synth/pdcch_part.v" SYNTH_THREADS="$threads" SYNTH_MACRO_LIBS="$macro_libs" \
  PLATFORM_DIR="$platform" "$synth_exe" stages.tcl > "$work/synth.log" 2>&1) || fail "stages not written, see $work/synth.log"
if [ -n "${EQUIV_SYNTH_NETLIST:-}" ] && ! cmp -s synth/pdcch_part.v "$EQUIV_SYNTH_NETLIST"; then
  echo "equiv-part: note: synthesis now gives another netlist than $EQUIV_SYNTH_NETLIST; the stages may guide less"
fi

# JOB
# Mission mode: scan and test held off. The partition gets rst_n low for 32 cycles of clk from the
# top. Reads past the end of an array are x in the RTL and any value in the netlist, so x is a
# don't-care. Registers are free because the exit latches have no partner in the reference.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'pdcch_part'
verilog_design2_top: 'pdcch_part'
liberty_files: [${lib_list%, }]
mode: replace
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 32
constants: {scan_en: 0, test_mode: 0}
golden_x: dont_care
coarse_cells: true
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
budget_wall_s: $wall
budget_rss_gb: 16
threads: $threads
EOF

# CHECK
timeout $((wall + 300)) "$equiv_exe" --config job.yaml > run.log 2>&1
status=$?
summary=$(python3 - <<'EOF' 2>/dev/null
import json
report = json.load(open("report.json"))
resources = report.get("resources", {})
print(f"{report.get('verdict', '?')}, check {resources.get('wall_s', 0):.0f} s, peak {resources.get('peak_rss_mb', 0)} MB")
EOF
)
grep -h "Verdict" run.log | sed 's/^.*Verdict: /equiv-part: /' | cut -c1-400
case $status in
  0) echo "equiv-part: PASS ($summary, $((SECONDS - started)) s in all)"; exit 0 ;;
  1) fail "not equivalent: $summary, see $work/report.json" ;;
  2) fail "no answer within ${wall} s: $summary, see $work/report.json" ;;
  3) fail "netlist refused, see $work/run.log" ;;
  4) fail "job, library or reference refused, see $work/run.log" ;;
  124) fail "stopped after $((wall + 300)) s" ;;
  *) fail "checker exit $status, see $work/run.log" ;;
esac
