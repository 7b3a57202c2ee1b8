#!/usr/bin/env bash
# =============================================================================
# equiv.sh: eqcheck of a netlist against the RTL
# =============================================================================
# usage: tools/equiv.sh NETLIST FILE_LIST OUT_DIR [STAGES_DIR]
set -euo pipefail

netlist=$(realpath "$1")
file_list=$(realpath "$2")
stages=${4:-}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-3600}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs one level below.
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/inputs" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/inputs"

# Libraries
libs=()
for vt in RVT LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeregfile_128x64.lib" "$lib_dir/fakeregfile_64x64.lib")

# Reference without the scan outputs, which stitching rewires
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
mapfile -t sources < <(grep -v '^[[:space:]]*$' "$file_list")
"${SYNTH:-gatesyn}" ref --top iecc "${lib_flags[@]}" --remove-port scan_out --all-boxes --threads "$threads" \
    --findings "$work/inputs/reference.found" -o "$work/inputs/reference.v" "${sources[@]}" \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# Netlist copy with scan_out turned into an internal wire. The reference joins
# levels with a dot, so the copy's slashes in escaped names become dots too.
python3 - "$netlist" "$work/inputs/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\\\S+", lambda name: name.group(0).replace("/", "."), text)
head, sep, rest = text.partition("module iecc")
if not sep:
    sys.exit("no module iecc in " + sys.argv[1])
ports_end = rest.index(");")
ports = re.sub(r",\s*scan_out\b", "", rest[:ports_end])
ports = re.sub(r"\bscan_out\s*,\s*", "", ports)
body = re.sub(r"\boutput(\s+\[15:0\])?\s+scan_out\s*;", r"wire\1 scan_out;", rest[ports_end:], count=1)
if "scan_out" in ports or not re.search(r"\bwire(\s+\[15:0\])?\s+scan_out;", body):
    sys.exit("scan_out was not taken off the port list of " + sys.argv[1])
# Scan flops of a netlist from before stitching have no SI connection. With
# scan_en held at 0 the pin selects nothing, so the copy ties it low.
body = re.sub(r"(\bSDF\w+_ASAP7_75t_\w+\s+\S+\s*\()((?:(?!\);).)*?)\);",
              lambda cell: cell.group(0) if ".SI(" in cell.group(2) else cell.group(1) + cell.group(2) + ",\n    .SI(1'b0));",
              body, flags=re.S)
open(sys.argv[2], "w").write(head + sep + ports + body)
PYTHON

hints=""
if [ -n "$stages" ]; then
    cp -r "$(realpath "$stages")" "$work/inputs/stages"
    hints="'inputs/stages'"
fi

# An x or undriven bit of the RTL may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/inputs/reference.found"; then
    golden_x=dont_care
fi

liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@HINTS@|$hints|" -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" -e "s|@GOLDEN_X@|$golden_x|" "$(dirname "$0")/equiv_job.yaml.in" > "$work/job.yaml"

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refusal.
cd "$work"
status=0
"${EQUIV:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence not proved (eqcheck exit $status): see $work/run.log"
    exit 1
fi
echo "equivalence proved: $netlist"
