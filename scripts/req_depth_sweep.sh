#!/bin/bash
# the sustained figures, with short queues, in the backlog drain and in the mixed workload, must
# reach 6.0 enqueues and dequeues a cycle at every request queue depth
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

  "$folder/obj/bench" +test=workload +seed=1 +period_ns=1.25 > "$folder/run.log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$folder/run.log" | tail -1)
  line="REQ_DEPTH $depth:"
  for figure in enq_per_cycle deq_per_cycle backlog_deq_per_cycle mixed_enq_per_cycle mixed_deq_per_cycle; do
    value=$(awk -v name="$figure" '$1 == "FIGURE" && $2 == name {print $3}' "$folder/run.log")
    line="$line $figure ${value:-none}"
    if [ -z "$value" ] || ! awk -v value="$value" 'BEGIN {exit !(value >= 6.0)}'; then
      status=1
    fi
  done
  echo "$line ${verdict:-no verdict}"
  [ "$verdict" = "BENCH PASS" ] || status=1
done

exit $status
