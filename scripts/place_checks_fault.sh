#!/usr/bin/env bash
# Placement checks on faulty inputs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
for name in STAGE_DB FAULT_DIR PNR_RUN SLOW_LIB_FILES CONSTRAINTS_DIR; do
  if [ -z "${!name:-}" ]; then
    echo "place-checks-fault: $name is not set" >&2
    exit 1
  fi
done
rm -rf "$FAULT_DIR"
mkdir -p "$FAULT_DIR"
passed=0
failed=0

# Run one check and expect it to fail with the given message
expect_failure() {
  local fault=$1 log=$2 message=$3
  shift 3
  if env "$@" $PNR_RUN "$root/flow/place_checks.tcl" > "$log" 2>&1; then
    echo "place-checks-fault: $fault: FAILED, the check passed"
    failed=$((failed + 1))
  elif ! grep '^place-checks: error:' "$log" | grep -F -q -- "$message"; then
    echo "place-checks-fault: $fault: FAILED, the check failed without '$message'"
    tail -5 "$log"
    failed=$((failed + 1))
  else
    echo "place-checks-fault: $fault: fails as it must"
    grep '^place-checks: error:' "$log" | grep -F -m 1 -- "$message"
    passed=$((passed + 1))
  fi
}

# Faulty copies of the placed design
for entry in \
  "macro_outside|lies outside the core" \
  "macro_off_grid|off the 0.005 um grid" \
  "macro_unfixed|not fixed" \
  "macro_overlap|u_macro overlap" \
  "supply_open|/VPWR is unconnected"; do
  fault=${entry%%|*}
  message=${entry#*|}
  database=$FAULT_DIR/$fault.odb
  if ! STAGE_DB=$STAGE_DB FAULT=$fault FAULT_DB=$database $PNR_RUN "$root/flow/place_faults.tcl" \
      > "$FAULT_DIR/$fault.make.log" 2>&1; then
    echo "place-checks-fault: $fault: FAILED, the faulty copy can't be made"
    tail -5 "$FAULT_DIR/$fault.make.log"
    failed=$((failed + 1))
    continue
  fi
  expect_failure "$fault" "$FAULT_DIR/$fault.log" "$message" \
    STAGE_DB="$database" PLACE_CHECK=layout
done

# With port gates, a gate moved away from its pin
if [ -n "${PORT_GATES:-}" ]; then
  fault=port_gate_moved
  database=$FAULT_DIR/$fault.odb
  if ! STAGE_DB=$STAGE_DB FAULT=$fault FAULT_DB=$database $PNR_RUN "$root/flow/place_faults.tcl" \
      > "$FAULT_DIR/$fault.make.log" 2>&1; then
    echo "place-checks-fault: $fault: FAILED, the faulty copy can't be made"
    tail -5 "$FAULT_DIR/$fault.make.log"
    failed=$((failed + 1))
  else
    expect_failure "$fault" "$FAULT_DIR/$fault.log" "um from u_averager" \
      STAGE_DB="$database" PLACE_CHECK=port_gates
  fi
fi

# Faulty copies of the constraints, read in func_hi
make_constraints() {
  local fault=$1
  rm -rf "$FAULT_DIR/$fault"
  cp -r "$CONSTRAINTS_DIR" "$FAULT_DIR/$fault"
  echo "$FAULT_DIR/$fault"
}

fault=sdc_unmatched
folder=$(make_constraints $fault)
echo 'set_false_path -from [get_pins u_no_such_cell/Y]' >> "$folder/common.sdc"
expect_failure $fault "$FAULT_DIR/$fault.log" "u_no_such_cell/Y" \
  STAGE_DB="$STAGE_DB" PLACE_CHECK=func_hi CONSTRAINTS_DIR="$folder"

fault=sdc_unconstrained
folder=$(make_constraints $fault)
sed -i '/^set_max_delay .* -from \$async_inputs /d' "$folder/common.sdc"
if cmp -s "$CONSTRAINTS_DIR/common.sdc" "$folder/common.sdc"; then
  echo "place-checks-fault: $fault: FAILED, the line to remove is not in common.sdc"
  failed=$((failed + 1))
else
  expect_failure $fault "$FAULT_DIR/$fault.log" "is unconstrained" \
    STAGE_DB="$STAGE_DB" PLACE_CHECK=func_hi CONSTRAINTS_DIR="$folder"
fi

echo "place-checks-fault: $passed faults found, $failed missed"
[ $failed -eq 0 ]
