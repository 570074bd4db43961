#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

build=${FLOW_BUILD:-build/flow}
source_db=${CHECK_DB:-}
if [ -z "$source_db" ]; then
  source_db=$build/db/cts.odb
  [ -f $build/db/final.odb ] && source_db=$build/db/final.odb
fi
folder=${CHECK_SELFTEST_WORK:-build/checks/selftest/clocks}
rm -rf "$folder"
mkdir -p "$folder/constraints"
export FLOW_VIEWS=${FLOW_VIEWS:-$build/views.tcl}
openroad_run="openroad -no_init -no_splash -threads 1 -exit"

if [ ! -f "$source_db" ]; then
  echo "FAIL selftest: database $source_db is missing"
  exit 1
fi

# bad input: eight weak buffers 600 um apart in front of one flop, and a clock-path slew limit
SELFTEST_SOURCE=$source_db SELFTEST_DB=$folder/delay_chain.odb SELFTEST_NAMES=$folder/altered.txt \
  $openroad_run tests/checks/clock_delay_chain.tcl > "$folder/delay_chain.log" 2>&1 || {
  echo "FAIL selftest: the altered database was not written, see $folder/delay_chain.log"
  exit 1
}
# source latency ahead of the clk pad, more than the insertion limit, which insertion from the pad
# input must leave out
latency=5.0
cat > "$folder/constraints/demod_chip_func.sdc" <<SDC
source $PWD/constraints/demod_chip_func.sdc
set_max_transition -clock_path 0.6 [all_clocks]
set_clock_latency -source $latency [get_clocks clk_core]
SDC
altered_pin=$(head -1 "$folder/altered.txt")
chain_stage=$(sed -n 2p "$folder/altered.txt")

run_check() {
  CHECK_DB=$1 CHECK_WORK=$folder/$2 CHECK_REPORT=$folder/$2/report.txt CHECK_MODES=func CHECK_CORNERS=slow \
    CHECK_SDC_DIR=$folder/constraints $openroad_run scripts/check_clocks.tcl > "$folder/$2.log" 2>&1
}

run_check "$source_db" unaltered
run_check "$folder/delay_chain.odb" altered
status=$?
report=$folder/altered/report.txt
failed=0
if [ $status -eq 0 ] || ! grep -q "^FAIL check_clocks" "$report"; then
  echo "FAIL selftest: check_clocks passed the altered database"
  failed=1
fi
if ! grep -qF "$altered_pin" "$report" || ! grep -q "insertion over" "$report"; then
  echo "FAIL selftest: $altered_pin is not listed over the insertion limit"
  failed=1
fi
if ! grep -A12 "clock-path slew:" "$report" | grep -qF "$chain_stage"; then
  echo "FAIL selftest: no pin of $chain_stage is listed over the clock-path slew limit"
  failed=1
fi
if grep -A12 "insertion over" "$folder/unaltered/report.txt" | grep -qF "$altered_pin"; then
  echo "FAIL selftest: $altered_pin is over the limit on the unaltered database, or its insertion counts the source latency"
  failed=1
fi
read -r earliest driver < <(awk '$1 == "func" && $3 == "clk_core" && $5 == "rise" {print $7, $10}' "$folder/unaltered/report.txt")
if [ -z "$driver" ] || ! awk -v earliest="$earliest" -v driver="$driver" -v latency=$latency \
  'BEGIN {exit !(driver >= latency && earliest < latency)}'; then
  echo "FAIL selftest: with $latency ns of source latency the pad input of clk arrives ${driver:-never} ns after the edge" \
    "and the earliest clk_core pin ${earliest:-never} ns after it"
  failed=1
fi
grep -E "insertion over|clock-path slew:" -A3 "$report" | grep -F -e "$altered_pin" -e "delay_chain" | head -4
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS selftest: check_clocks fails on a clock pin behind a delay chain and on its slew, and counts insertion from the pad input"
