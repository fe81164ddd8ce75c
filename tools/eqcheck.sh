#!/usr/bin/env bash
# ==============================================================================
# eqcheck.sh : prove a netlist of tororo_cpt equal to the RTL
# ==============================================================================
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: $0 WORK_DIR NETLIST STAGES_DIR RTL_FILES.." >&2
    exit 2
fi
work=$1 netlist=$2 stages=$3
shift 3

top=tororo_cpt
root=$(cd "$(dirname "$0")/.." && pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${EQ_THREADS:-4}
budget=${EQ_BUDGET_S:-1800}

# Libraries of synthesis, memories last
libs=()
for vt in R L SL; do
    libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram7_256x256.lib" "$lib_dir/fakeram_256x64.lib")

# Job folder
# The checker refuses paths through a link and inputs in its working folder.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference and candidate
# Chains are stitched in layout, so scan_out is compared in neither design.
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top $top "${lib_flags[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.found" "$@" 2> "$work/ref.log" \
    || { cat "$work/ref.log" >&2; exit 1; }
python3 "$root/scripts/drop_outputs.py" "$netlist" "$work/in/net.v" $top scan_out
cp -r "$stages" "$work/in/stages"

echo "reference findings:" $(cut -d' ' -f1 "$work/in/ref.found" | sort | uniq -c | tr '\n' ' ')

# Job
# The reference reads x where the estimator's queues of 24 beats and 3
# descriptors are indexed by wider pointers past their depth, which never
# happens, and its findings name them. Such x are don't-care, as the reference
# writer asks for these findings. Under golden_x: free the release 2.0 netlist
# got no answer (INCONCLUSIVE, exit 2) after 3 to 12 minutes.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'ring_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Proof
# Only exit 0 is a proof; 2 (no answer) fails like a difference.
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -E "Verdict|difference" run.log | tail -n 5 || true
exit $status
