#!/usr/bin/env bash
# ==============================================================================
# power_up_sim.sh: four-state power-up simulation in Icarus Verilog
# ==============================================================================
# Usage: scripts/power_up_sim.sh [output directory]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/verif/power_up}

fail() {
  echo "POWER-UP SIM FAIL: $1"
  exit 1
}

# ------------------------------------------------------------------------------
# Tools and kit
# ------------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
[ -d "$kit" ] || fail "no IHP SG13G2 kit under $PDK_ROOT"

mkdir -p "$out" || fail "cannot create $out"
cd "$root" || fail "cannot enter $root"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the RTL list from design.json"
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') \
  || fail "cannot read the macro list from design.json"

models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_io/verilog/sg13g2_io.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in $macros; do
  models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
for model in $models; do
  [ -f "$model" ] || fail "kit model $model is missing"
done

# ------------------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------------------

# FUNCTIONAL selects the macro models without timing checks, which need the
# delays that this zero-delay run does not have. Icarus reports every ifnone
# path of the cell models as unsupported and ignores it; the log keeps them.
iverilog -g2012 -DFUNCTIONAL -s power_up_tb -o "$out/power_up.vvp" \
  tb/power_up_tb.v $rtl $models > "$out/compile.log" 2>&1 \
  || fail "compilation failed, see $out/compile.log"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

timeout 300 vvp -n "$out/power_up.vvp" > "$out/normal.log" 2>&1
normal=$(grep '^POWER-UP ' "$out/normal.log" | tail -n 1)
echo "resets low at power-up:     ${normal:-no result}"

# Self-check: with trst_n high from power-up the TAP is never reset, so
# test_mode must be reported unknown
timeout 300 vvp -n "$out/power_up.vvp" +trst_high > "$out/trst_high.log" 2>&1
bad=$(grep '^POWER-UP ' "$out/trst_high.log" | tail -n 1)
echo "trst_n high at power-up:    ${bad:-no result} (must fail)"

[ "$normal" = "POWER-UP PASS" ] || fail "unknown control output after reset, see $out/normal.log"
case "$bad" in
  "POWER-UP FAIL"*) ;;
  *) fail "the trst_n-high run did not fail, so the check cannot see an unknown output" ;;
esac
grep -q 'test_mode x' "$out/trst_high.log" || fail "the trst_n-high run failed without an unknown test_mode"

echo "POWER-UP SIM PASS"
exit 0
