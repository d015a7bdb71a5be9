#!/usr/bin/env bash
# Proves pse_config with a patch applied equal to the committed one, register by
# register. Usage: status_priority.sh PATCH OUT_DIR
set -euo pipefail

patch_file=$(realpath "$1")
out=$2
root=$(pwd)

rm -rf "$out"
mkdir -p "$out/variant/rtl"
cp rtl/pse_config.sv "$out/variant/rtl/"
(cd "$out/variant" && patch -s -p1 < "$patch_file")

sed 's/^module pse_config (/module pse_config_reference (/' rtl/pse_config.sv > "$out/reference.sv"
sed 's/^module pse_config (/module pse_config_variant (/' "$out/variant/rtl/pse_config.sv" > "$out/variant.sv"

# The clock gates are cut out: both sides drive them from the same signals,
# and every register of the comparison sits behind the same gate.
cat > "$out/clock_gate.sv" <<'GATE'
(* blackbox *)
module pse_clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gated_clk);
endmodule
GATE

cat > "$out/prove.ys" <<SCRIPT
read_slang $out/reference.sv $out/variant.sv $out/clock_gate.sv --top pse_config_reference --top pse_config_variant
proc
opt_clean
async2sync
equiv_make pse_config_reference pse_config_variant equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_status -assert
SCRIPT

cd "$root"
timeout 600 yosys -q -l "$out/prove.log" "$out/prove.ys"
grep -E "Equivalence successfully proven" "$out/prove.log"
