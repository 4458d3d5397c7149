#!/bin/sh
# Runs the mutant proofs and their bad input, and writes the verdicts to scripts/mutants/results.txt
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/mutants/proof}
results=scripts/mutants/results.txt
status=0

{
  echo "Written by make mutant-proofs (scripts/mutants/run_proofs.sh) at $(git rev-parse --short HEAD)."
  echo

  # proofs: each must pass
  for mutant in top27; do
    start=$(date +%s)
    python3 scripts/mutants/mutant_proof.py "$mutant" --out "$out" > "$out.$mutant.log" 2>&1 || status=1
    cat "$out.$mutant.log"
    echo "($(( $(date +%s) - start )) s)"
    echo
  done

  # bad input: sign-off's top mutant 22, which the bench catches, must fail
  start=$(date +%s)
  if python3 scripts/mutants/mutant_proof.py top22 --out "$out" > "$out.top22.log" 2>&1; then
    echo "the bad input top22 passed"
    status=1
  fi
  cat "$out.top22.log"
  echo "($(( $(date +%s) - start )) s)"
} > "$results.new"

mv "$results.new" "$results"
cat "$results"
[ $status = 0 ] && echo "MUTANT PROOFS PASS" || echo "MUTANT PROOFS FAIL"
exit $status
