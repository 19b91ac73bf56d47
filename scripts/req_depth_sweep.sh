#!/bin/bash
# the sustained figure must reach 6.0 enqueues and dequeues a cycle at every request queue depth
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
for depth in 4 8 16; do
  folder=$build/depth_$depth
  mkdir -p "$folder"
  if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
      -DQM_REQ_DEPTH=$depth --top-module qm_slice_tb -Mdir "$folder/obj" -o bench \
      "${includes[@]}" "${files[@]}" "$build/cells.sv" > "$folder/build.log" 2>&1; then
    echo "REQ_DEPTH $depth: build failed, see $folder/build.log"
    status=1
    continue
  fi

  "$folder/obj/bench" +test=workload +seed=1 +period_ns=1.25 > "$folder/run.log" 2>&1
  enq=$(awk '$1 == "FIGURE" && $2 == "enq_per_cycle" {print $3}' "$folder/run.log")
  deq=$(awk '$1 == "FIGURE" && $2 == "deq_per_cycle" {print $3}' "$folder/run.log")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$folder/run.log" | tail -1)
  echo "REQ_DEPTH $depth: enq_per_cycle ${enq:-none} deq_per_cycle ${deq:-none} ${verdict:-no verdict}"

  if [ -z "$enq" ] || [ -z "$deq" ] || [ "$verdict" != "BENCH PASS" ] ||
      ! awk -v enq="$enq" -v deq="$deq" 'BEGIN {exit !(enq >= 6.0 && deq >= 6.0)}'; then
    status=1
  fi
done

exit $status
