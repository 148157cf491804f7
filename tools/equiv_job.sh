#!/bin/sh
# ===========================================================================
# equiv_job.sh  Prove a netlist of cte equal to the RTL
# ===========================================================================
# equiv_job.sh WORK_DIR NETLIST STAGES_DIR SOURCES..
# MACROS names the register files, whose models are among SOURCES.

set -eu

top=cte
scan_outputs=scan_out
threads=${FLOW_THREADS:-4}
wall_seconds=${EQUIV_WALL_SECONDS:-1200}
lib_dir=$PLATFORM_DIR/lib/NLDM

if [ $# -lt 4 ]; then
  echo "equiv: WORK_DIR NETLIST STAGES_DIR SOURCES.. expected" >&2
  exit 1
fi
work_arg=$1
netlist=$2
stages=$3
shift 3
for file in "$netlist" "$stages" "$@"; do
  if [ ! -e "$file" ]; then
    echo "equiv: $file is missing" >&2
    exit 1
  fi
done

# ---------------------------------------------------------------------------
# Working folder
# ---------------------------------------------------------------------------
# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the resolved folder with its inputs one level below.
mkdir -p "$work_arg"
work=$(cd "$work_arg" && pwd -P)
inputs=$work/inputs
rm -rf "$inputs"
rm -f "$work"/job.yaml "$work"/*.log "$work"/report.json "$work"/difference.vcd
mkdir -p "$inputs/lib"

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The SS views of every threshold voltage the layout may pick, unpacked
lib_options=""
lib_list=""
for tag in LVT RVT SLVT; do
  for name in AO_${tag}_SS_nldm_211120.lib.gz INVBUF_${tag}_SS_nldm_220122.lib.gz \
              OA_${tag}_SS_nldm_211120.lib.gz SEQ_${tag}_SS_nldm_220123.lib \
              SIMPLE_${tag}_SS_nldm_211120.lib.gz; do
    source_lib=$lib_dir/asap7sc7p5t_$name
    copy=$inputs/lib/asap7sc7p5t_${name%.gz}
    case $name in
      *.gz) gzip -dc "$source_lib" > "$copy" ;;
      *)    cp "$source_lib" "$copy" ;;
    esac
    lib_options="$lib_options --lib $copy"
    lib_list="$lib_list${lib_list:+, }'inputs/lib/${copy##*/}'"
  done
done

# The register files' views have no function, so both designs hold them as
# boxes. The reference reads their models as boxes too, and the views alone
# define them to the check, which reads the synthesis stages through them.
box_options=""
for macro in ${MACROS:-}; do
  cp "$lib_dir/$macro.lib" "$inputs/lib/$macro.lib"
  lib_list="$lib_list, 'inputs/lib/$macro.lib'"
  box_options="$box_options --blackbox $macro"
done

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------
# The register files stay boxes, so both sides are compared at their pins.
# The RTL ties the scan outputs low, and the stitched netlist drives them
# from the chains, so they leave both designs.
gatesyn ref --top $top $lib_options $box_options \
  --remove-port $scan_outputs --threads "$threads" \
  --findings "$inputs/ref.findings" -o "$inputs/ref.v" "$@" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# x, z or undriven nets would need golden_x: dont_care, which is not set
if grep -Eq '^(x|z|undriven|full_case|parallel_case|stop) ' "$inputs/ref.findings"; then
  grep -E '^(x|z|undriven|full_case|parallel_case|stop) ' "$inputs/ref.findings" >&2
  echo "equiv: the reference holds unknown values, see $inputs/ref.findings" >&2
  exit 1
fi

# ---------------------------------------------------------------------------
# Candidate
# ---------------------------------------------------------------------------
# The scan outputs turn into internal wires: out of the port list, their
# declaration made a wire, the chain ends left driving them.
perl -0pe "
  s/^(module\s+$top\s*\()([^;]*?)\);/\$1 . join(',', grep { !m{^\s*$scan_outputs\s*\$} } split(',', \$2)) . ');'/me;
  s/^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+$scan_outputs;/\$1wire\$2 $scan_outputs;/m;
" "$netlist" > "$inputs/net.v"

if grep -Eq "^\s*output.*\b$scan_outputs\b" "$inputs/net.v" \
   || [ "$(grep -c "^\s*wire.*\b$scan_outputs;" "$inputs/net.v")" -ne 1 ]; then
  echo "equiv: $scan_outputs could not be taken off $netlist" >&2
  exit 1
fi

cp -r "$stages" "$inputs/stages"

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------
# Two clocks, so the pulse and crossing guards are off. Scan is held off.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v']
  - ['inputs/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'trig_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $wall_seconds
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
EOF

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
# Only 0 passes. 2 (no answer) fails as well, because a real difference can
# end that way.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
case $status in
  0) echo "equiv: $netlist equals the RTL" ;;
  1) echo "equiv: $netlist differs from the RTL, see $work/report.json" >&2 ;;
  2) echo "equiv: no answer within the budget, counted as a failure" >&2 ;;
  *) echo "equiv: eqcheck refused the job or could not run (exit $status)" >&2 ;;
esac
exit $status
