#!/usr/bin/env bash
# ===========================================================================
# sim.sh  Every testbench run in the Poppy simulator
# ===========================================================================
# Usage: tools/sim.sh [RUN ...]   (default: every run of the sign-off list)
set -u
cd "$(dirname "$0")/.."
out=build/tb/poppy
mkdir -p "$out"

cell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
files="tb/cte_ref_model.sv tb/cte_tb.sv rtl/cte_pkg.sv $(ls rtl/*.sv | grep -v cte_pkg.sv) $(ls models/*.v)"

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("test=workload" "test=traffic,seed=1" "test=drops" "test=config" "test=sequencer" "test=fifo"
        "test=core_reset" "test=trig_reset" "test=slots" "test=directed,case=tests/cases/replacement.hex"
        "test=directed,case=tests/cases/model_cases.hex" "test=directed,case=tests/cases/queue_cases.hex")
fi

failed=0
for run in "${runs[@]}"; do
  plusargs=$(echo "$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' ')
  log=$out/$(echo "$run" | tr '=,/' '_-_').log
  poppy sim $files -v "$cell" --top cte_tb $plusargs +period_ns=1.176 > "$log" 2>&1
  if [ "$(grep -v '^\s*$' "$log" | tail -1)" = "BENCH PASS" ]; then
    echo "pass  $run"
  else
    echo "FAIL  $run  ($log)"
    failed=1
  fi
done
exit $failed
