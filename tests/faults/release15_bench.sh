#!/usr/bin/env bash
# Runs release 1.5's bench (tb/pse_tb.sv and tb/pse_model_pkg.sv of commit
# 3131cde) on the RTL with one planted fault, to show what that bench misses.
# Usage: tests/faults/release15_bench.sh PATCH OUT_DIR
set -euo pipefail

patch_file=$(realpath "$1")
out=$(realpath -m "$2")
release=3131cde

rm -rf "$out"
mkdir -p "$out/copy"
git archive HEAD design.json rtl tb signoff | tar -x -C "$out/copy"
git show $release:tb/pse_tb.sv > "$out/copy/tb/pse_tb.sv"
git show $release:tb/pse_model_pkg.sv > "$out/copy/tb/pse_model_pkg.sv"
(cd "$out/copy" && patch -s -p1 < "$patch_file")

cd "$out/copy"
status=0
signoff run signoff/pse.toml -j 4 --only bench --out "$out/bench" > "$out/bench.log" 2>&1 || status=$?
grep -E "^(PASS|FAIL)  bench|^SIGNOFF" "$out/bench.log"
exit $status
