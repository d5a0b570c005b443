#!/bin/bash
# Broken model variants
set -u

work=$1
rumur_command=$2
seconds=$3
failures=0
mkdir -p "$work"

# Apply one edit to a copy of a model and expect the verifier to report an error
check_variant() {
  local model=$1 name=$2 edit=$3
  local copy=$work/$name.m
  sed -e "$edit" "formal/$model.m" > "$copy"
  if cmp -s "$copy" "formal/$model.m"; then
    echo "variant $name: edit did not apply"
    failures=$((failures + 1))
    return
  fi
  echo "variant $name: checking"
  $rumur_command --output "$work/$name.c" "$copy" > /dev/null
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread
  timeout "$seconds" "$work/$name" > "$work/$name.log" 2>&1
  if grep -q "error(s) found" "$work/$name.log"; then
    echo "variant $name: caught, $(grep -m 1 -A 2 'error trace for the error' "$work/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
  else
    echo "variant $name: NOT caught"
    failures=$((failures + 1))
  fi
}

# Flush and epoch protocol
check_variant flush_epoch short_flush_wait 's/^  FLUSH_WAIT: 1;/  FLUSH_WAIT: 0;/'
check_variant flush_epoch fixed_priority 's/^    if host_queue_busy(b, round_robin\[b\]) then/    if host_queue_busy(b, 1) then/; s/^      source := round_robin\[b\];/      source := 1;/; s/^      source := 1 - round_robin\[b\];/      source := 0;/'
check_variant flush_epoch open_epoch_wait 's/report\[b\]\[h\]\[closed_epoch\[h\]\]\[REPORT_LATENCY - 1\]/report[b][h][open_epoch[h]][REPORT_LATENCY - 1]/'

# Bank pipeline
check_variant bank_pipeline no_read_bypass 's/^        result := read_result(reference, winner);/        result := read_result(reference, winner);\n        access.forward := 0;/'
check_variant bank_pipeline full_write_not_converted 's/^      elsif head.kind = FULL \& forward = 0 then/      elsif head.kind = FULL then/'
check_variant bank_pipeline oldest_write_back 's/^      if sram_out.kind = MERGE then/      if read_data.kind = MERGE then\n        forward := 2;\n      elsif sram_out.kind = MERGE then/'
check_variant bank_pipeline checked_full_write '/^function merge/,/^end;/s/^  if r.kind = FULL then/  if r.kind = FULL \& !(base.private \& base.owner != s) then/'
check_variant bank_pipeline ignored_reservation 's/^    if !reserved\[1\] then/    if true then/'
check_variant bank_pipeline lost_poison '/^    m.word.data\[r.lane\] := r.data;/a\    m.word.poisoned := false;'

if [ $failures -ne 0 ]; then
  echo "variants: $failures not caught"
  exit 1
fi
echo "variants: all caught"
