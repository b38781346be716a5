#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

out=build/ref
mkdir -p "$out"

# committed vectors must match a fresh run
OPENBLAS_NUM_THREADS=1 python3 scripts/gen_fp_vectors.py --check

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module ref_vectors_tb \
  -Mdir "$out/obj" tb/lbr_ref_pkg.sv tests/ref_vectors_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; exit 1; }

status=0

"$out/obj/Vref_vectors_tb" > "$out/good.log" 2>&1 || true
grep -v '^- ' "$out/good.log" | grep -v '^%' || true
if [ "$(grep -v '^- ' "$out/good.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "good vectors: the model does not pass"
  status=1
fi

# the corrupted file must be caught, and only at its one bad case
"$out/obj/Vref_vectors_tb" +bad_vectors > "$out/bad.log" 2>&1 || true
if [ "$(grep -v '^- ' "$out/bad.log" | tail -n 1)" != "BENCH FAIL" ] \
  || ! grep -q '^fp_mul_bad.vec: 16 cases, 1 mismatches$' "$out/bad.log"; then
  echo "bad vectors: the run did not fail as expected"
  status=1
else
  echo "bad vectors: BENCH FAIL as expected"
fi

exit $status
