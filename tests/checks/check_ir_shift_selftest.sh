#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

folder=${SELFTEST_WORK:-build/checks/selftest/ir_shift}
rm -rf "$folder"
mkdir -p "$folder"

run_check() {
  local name=$1
  shift
  env IR_WORK=$folder/$name "$@" openroad -no_init -no_splash -threads "${SELFTEST_THREADS:-4}" -exit scripts/check_ir_shift.tcl \
    > "$folder/$name.log" 2>&1
}

failed=0
expect_fail() {
  local name=$1 status=$2 pattern=$3
  if [ "$status" -eq 0 ] || ! grep -qE "$pattern" "$folder/$name.log"; then
    echo "FAIL selftest: check_ir_shift did not fail on $name with '$pattern', see $folder/$name.log"
    failed=1
  fi
}

# good input, with a limit that any grid meets
run_check generous IR_LIMIT_PCT=100
if [ $? -ne 0 ] || ! grep -q "^PASS check_ir_shift" "$folder/generous.log"; then
  echo "FAIL selftest: check_ir_shift failed with a limit of 100%, see $folder/generous.log"
  failed=1
fi
if ! grep -qE "^PASS VDD: .* worst at .* on (Top)?Metal[0-9] at " "$folder/generous.log" || \
    ! head -c 8 "$folder/generous/drop_map.png" 2>/dev/null | grep -q PNG; then
  echo "FAIL selftest: check_ir_shift named no worst layer or drew no drop map, see $folder/generous.log"
  failed=1
fi

# bad inputs: a limit no grid meets, a scope that is not in the dump, a missing dump, a missing SPEF and a missing Python
run_check impossible IR_LIMIT_PCT=0.001
status=$?
expect_fail impossible $status "^FAIL VDD: .* against 0.001%"
expect_fail impossible $status "^FAIL VSS: .* against 0.001%"

run_check wrong_scope IR_VCD_SCOPE=scan_shift_bench/absent
status=$?
expect_fail wrong_scope $status "^FAIL check_ir_shift: the shift activity annotates .* under 95%"

run_check missing_vcd IR_VCD=$folder/absent.vcd
status=$?
expect_fail missing_vcd $status "^FAIL check_ir_shift: .*absent.vcd is missing"

run_check missing_spef IR_PARASITICS=spef IR_SPEF=$folder/absent.spef
status=$?
expect_fail missing_spef $status "^FAIL check_ir_shift: .*absent.spef is missing"

run_check missing_python IR_PYTHON=$folder/absent_python
status=$?
expect_fail missing_python $status "^FAIL check_ir_shift: .*absent_python with NumPy is needed for the drop map"

grep -hE "^(PASS|FAIL)" "$folder"/generous.log "$folder"/impossible.log | head -6
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS selftest: check_ir_shift fails on an impossible limit, an absent scope, a missing dump, a missing SPEF and a missing Python"
