#!/usr/bin/env bash
# =============================================================================
# ci.sh    Landing checks: sign-off subsets, unit testbenches, early flow, equivalence
# =============================================================================
# Every step runs even after a failure, so that one landing shows all that is
# wrong. The last line counts the steps.

set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-22s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-22s %5d s\n' "$name" $((SECONDS - start))
    tail -n 15 "$out/$name.log" | sed 's/^/      /'
  fi
}

# The restricted library comes first: every sign-off corner reads it
step library        make library

# Sign-off of sources: lock, design, bench, coverage and mutants at both levels
step signoff-slice  signoff run signoff/pagg_slice.toml -j 8 --only lock,design,bench,coverage,mutants --out "$out/signoff_slice"
step signoff-top    signoff run signoff/pagg_top.toml   -j 8 --only lock,design,bench,coverage,mutants --out "$out/signoff_top"

# Reference model
step model          python3 model/test_model.py

# Unit testbenches
step unit           make unit

# Synthesis and the slice of each grade through global placement. The
# 1 GHz slice adds about 25 s here (stages 1 to 4 in 6.3 s, the floorplan
# check and its selftest in 17 s), and its early check below took 59 s at
# -j 4. The derivative on 64-bit staging SRAMs is synthesized too, and
# checked early on its netlist.
step synth          make synth-slice synth-top synth-top-ram64
step place-slice    make ci-place
step place-slice-1g make ci-place GRADE=1g

# The placed slice against its RTL
step equiv-slice    make equiv-slice

# Constraints and taps of each level, of the 1 GHz slice and of the
# derivative's top
step early-slice    signoff run signoff/pagg_slice.toml    -j 8 --early build/pnr/pagg_slice/4_global_place.def --out "$out/early_slice"
step early-top      signoff run signoff/pagg_top.toml      -j 8 --early build/synth/pagg_top/synth.v --out "$out/early_top"
step early-slice-1g signoff run signoff/pagg_slice_1g.toml -j 8 --early build/pnr/pagg_slice_1g/4_global_place.def --out "$out/early_slice_1g"
step early-top-ram64 signoff run signoff/pagg_top_ram64.toml -j 8 --early build/synth/pagg_top_ram64/synth.v --out "$out/early_top_ram64"

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
