#!/bin/bash
# the sustained figures, with short queues, in the mixed workload and with frees in random bank
# order, must reach 6.0 enqueues, dequeues and frees a cycle at every request queue depth; the
# backlog drain is only recorded
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build}/req_depth_sweep
threads=${THREADS:-4}

read -r -a files < <(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"] + design["bench"]["files"]))')
read -r -a includes < <(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join("-I" + folder for folder in design["inc"] + design["bench"]["inc"]))')

# behavioural model of the library clock gate, which the simulator needs
mkdir -p "$build"
cat > "$build/cells.sv" <<'CELLS'
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
CELLS

status=0
for depth in 4 10 16; do
  folder=$build/depth_$depth
  mkdir -p "$folder"
  if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
      -DQM_REQ_DEPTH=$depth --top-module qm_slice_tb -Mdir "$folder/obj" -o bench \
      "${includes[@]}" "${files[@]}" "$build/cells.sv" > "$folder/build.log" 2>&1; then
    echo "REQ_DEPTH $depth: build failed, see $folder/build.log"
    status=1
    continue
  fi

  for run in "workload +seed=1" "free_order +seed=13"; do
    test=${run%% *}
    log=$folder/$test.log
    case $test in
      workload) figures="enq_per_cycle deq_per_cycle mixed_enq_per_cycle mixed_deq_per_cycle" ;;
      free_order) figures="free_order_enq_per_cycle free_order_deq_per_cycle free_order_free_per_cycle" ;;
    esac
    "$folder/obj/bench" +test=$run +period_ns=1.25 > "$log" 2>&1
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    line="REQ_DEPTH $depth, $test:"
    for figure in $figures; do
      value=$(awk -v name="$figure" '$1 == "FIGURE" && $2 == name {print $3}' "$log")
      line="$line $figure ${value:-none}"
      if [ -z "$value" ] || ! awk -v value="$value" 'BEGIN {exit !(value >= 6.0)}'; then
        status=1
      fi
    done
    if [ "$test" = workload ]; then
      value=$(awk '$1 == "FIGURE" && $2 == "backlog_deq_per_cycle" {print $3}' "$log")
      line="$line backlog_deq_per_cycle ${value:-none} (recorded)"
      [ -n "$value" ] || status=1
    fi
    echo "$line ${verdict:-no verdict}"
    [ "$verdict" = "BENCH PASS" ] || status=1
  done
done

exit $status
