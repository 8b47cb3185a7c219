#!/bin/sh
# ===========================================================================
# run.sh  Generate, compile and check both Murphi models
# ===========================================================================

here=$(cd "$(dirname "$0")" && pwd)
out=$(cd "$here/../.." && pwd)/build/model
mkdir -p "$out" || exit 1
status=0

for model in dmc_msg dmc_pipe; do
  log=$out/$model.log
  rm -f "$log"

  # A verifier reports an error with exit status 1. A run cut off by the
  # time-out, or one that never prints its verdict, counts as a failure.
  # Rumur's deadlock check is off because the drained idle state of the
  # message model has no successor, and both models check progress with
  # their own properties.
  if rumur --threads 4 --deadlock-detection off --pack-state off \
       --output "$out/$model.c" "$here/$model.m" \
     && cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread \
     && timeout 600 "$out/$model" > "$log" 2>&1 \
     && grep -q "No error found" "$log"; then
    echo "$model: PASS, $(grep -E 'states, .* rules fired' "$log" | sed 's/^[[:space:]]*//')"
  else
    echo "$model: FAIL, see $log"
    status=1
  fi
done

exit $status
