#!/bin/bash
# Queue clock gate mutant proof

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/queue_gate_proof}
budget_s=${QUEUE_GATE_BUDGET_S:-600}

# Make the two changed copies of the queue
# The mutant drops the reset term of the unit enable, which the unit clock
# gate and the macros' gate share. The bad copy drops the read-done term
# instead, which loses read data, so its proof must fail.
rm -rf "$out" && mkdir -p "$out"
sed -e 's/^module reorder_queue (/module reorder_queue_mutant (/' \
    -e "s/assign unit_enable = rst | /assign unit_enable = 1'b0 | /" \
    "$root/rtl/reorder_queue.sv" > "$out/reorder_queue_mutant.sv"
sed -e 's/^module reorder_queue (/module reorder_queue_mutant (/' \
    -e 's/ | (|read_done);/;/' \
    "$root/rtl/reorder_queue.sv" > "$out/reorder_queue_bad.sv"
for copy in mutant bad; do
  if cmp -s <(sed 's/reorder_queue_mutant/reorder_queue/' "$out/reorder_queue_$copy.sv") "$root/rtl/reorder_queue.sv"; then
    echo "queue gate proof: FAIL, the $copy copy's change did not apply to rtl/reorder_queue.sv"
    exit 1
  fi
done

# Find the gate that clocks the macros
# The miter compares the macros' working edges behind this gate, so it is
# read from the RTL. Both macros must hang on one clock_gate instance.
ram_gate=$(awk '
  /^[ \t]*clock_gate[ \t]/ { gate = $2 }
  /\.gclk\(/ { net = $0; sub(/.*\.gclk\(/, "", net); sub(/\).*/, "", net); driver[net] = gate }
  /^[ \t]*sram_256x128[ \t]/ { ram = $2; macros++ }
  ram != "" && /\.clk\(/ { net = $0; sub(/.*\.clk\(/, "", net); sub(/\).*/, "", net); clock[ram] = net; ram = "" }
  END {
    for (ram in clock) {
      if (!(clock[ram] in driver)) { print "macro " ram " is clocked by " clock[ram] ", which no clock_gate drives"; exit 1 }
      if (found != "" && driver[clock[ram]] != found) { print "the macros hang on " found " and " driver[clock[ram]]; exit 1 }
      found = driver[clock[ram]]
    }
    if (macros != 2 || found == "") { print macros + 0 " macros found, not 2"; exit 1 }
    print found
  }' "$root/rtl/reorder_queue.sv")
if [ $? -ne 0 ]; then
  echo "queue gate proof: FAIL, $ram_gate in rtl/reorder_queue.sv"
  exit 1
fi
echo "queue gate proof: the macros are clocked by $ram_gate"

# Write the tasks
cat > "$out/queue_gate.sby" <<SBY
[tasks]
prove
cover
bad

[options]
prove: mode prove
bad: mode prove
cover: mode cover
depth 8
multiclock on

[engines]
smtbmc yices

[script]
plugin -i slang
prove: read_slang -D RAM_GATE=$ram_gate --top queue_gate_miter clock_gate.sv ICGx2_ASAP7_75t_R.sv sram_256x128.sv reorder_queue.sv reorder_queue_mutant.sv queue_gate_miter.sv
cover: read_slang -D RAM_GATE=$ram_gate --top queue_gate_miter clock_gate.sv ICGx2_ASAP7_75t_R.sv sram_256x128.sv reorder_queue.sv reorder_queue_mutant.sv queue_gate_miter.sv
bad: read_slang -D RAM_GATE=$ram_gate --top queue_gate_miter clock_gate.sv ICGx2_ASAP7_75t_R.sv sram_256x128.sv reorder_queue.sv reorder_queue_bad.sv queue_gate_miter.sv
prep -top queue_gate_miter

[files]
$root/rtl/clock_gate.sv
$root/tb/cells/ICGx2_ASAP7_75t_R.sv
$root/rtl/sram_256x128.sv
$root/rtl/reorder_queue.sv
$root/scripts/queue_gate_miter.sv
$out/reorder_queue_mutant.sv
$out/reorder_queue_bad.sv
SBY

# Run each task and read its verdict
cd "$out"
failed=0
for task in prove cover bad; do
  echo "queue gate proof: running $task, log in $out/queue_gate_$task/logfile.txt"
  timeout "$budget_s" sby -f queue_gate.sby "$task" > "$out/$task.log" 2>&1
  status=$?
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/$task.log" | tail -1)
  test $status -eq 124 && verdict=TIMEOUT
  grep -h "summary: \(successful\|engine_0\|  failed\|counterexample\)" "$out/$task.log" | sed 's/^SBY [0-9:]* \[[a-z_]*\] summary: /  /'
  case $task in
    prove|cover) expected=PASS ;;
    bad) expected=FAIL ;;
  esac
  if [ "$verdict" = "$expected" ]; then
    echo "queue gate proof: $task ended $verdict as expected"
  else
    echo "queue gate proof: FAIL, $task ended ${verdict:-without a verdict}, expected $expected"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "queue gate proof: FAIL"
  exit 1
fi
echo "queue gate proof: PASS, the mutant changes no output of reorder_queue and no working edge of its macros"
