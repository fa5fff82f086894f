#!/usr/bin/env bash
# ===========================================================================
# reset_x.sh: four-state reset simulation of a level netlist
# ===========================================================================
# Usage: scripts/reset_x.sh LEVEL NETLIST [TILE_NETLIST]
set -uo pipefail

level=${1:-}
netlist=${2:-}
tile_netlist=${3:-}
work=${SIM_DIR:-build/simcheck/reset_$level}
kit_ref=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_models=$kit_ref/sg13g2_stdcell/verilog
sram_models=$kit_ref/sg13g2_sram/verilog

fail() {
  echo "RESET_X FAIL: $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
case $level in
  tile)
    sources=("$netlist")
    srams=(RM_IHPSG13_1P_512x64_c2_bm_bist)
    ;;
  top)
    sources=("$netlist" "$tile_netlist")
    srams=(RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist)
    ;;
  *)
    fail "level must be tile or top, not '$level'"
    ;;
esac

for file in "${sources[@]}"; do
  [ -n "$file" ] && [ -s "$file" ] || fail "missing netlist '$file'"
done
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The kit's flops and latches change Q in the time step of their clock edge,
# so a flop at the end of a deeper clock tree would take the new data of the
# flop before it. Every sequential cell's Q is delayed by 100 ps instead.
sed -E 's/^(\s*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);/\1buf #0.1 (\2, int_fwire_\3);/' \
  "$cell_models/sg13g2_stdcell.v" > "$work/cells.v" || fail "cell models"
delayed=$(grep -c 'buf #0.1' "$work/cells.v")
[ "$delayed" -gt 0 ] || fail "no sequential cell found in $cell_models/sg13g2_stdcell.v"

sram_files=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for sram in "${srams[@]}"; do
  sram_files+=("$sram_models/$sram.v")
done

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
defines=(-DFUNCTIONAL)
[ "$level" = top ] && defines+=(-DLEVEL_TOP)
start_time=$SECONDS

# Icarus ignores the models' timing checks and conditional paths, and says so
# once for each of them
timeout 600 iverilog -g2012 "${defines[@]}" -s reset_x_tb -o "$work/reset_x_tb.vvp" \
  tb/netlist/reset_x_tb.sv "${sources[@]}" "$work/cells.v" "$cell_models/sg13g2_udp.v" "${sram_files[@]}" \
  > "$work/build.log" 2>&1
status=$?
grep -v 'sorry: ifnone\|warning: Timing checks are not supported' "$work/build.log" | head -n 20
[ "$status" -eq 0 ] || fail "build, see $work/build.log"
echo "Built in $((SECONDS - start_time)) s"

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
timeout 900 vvp -n "$work/reset_x_tb.vvp" > "$work/run.log" 2>&1
status=$?
grep '^UNKNOWN\|^FAIL\|^READ' "$work/run.log"
[ "$status" -eq 0 ] || fail "simulation ended with status $status, see $work/run.log"
result=$(grep -m1 '^RESET_X' "$work/run.log") || fail "no result, see $work/run.log"
echo "$result"
case $result in
  "RESET_X PASS"*) echo "RESET_X PASS: $level level, $netlist, $((SECONDS - start_time)) s" ;;
  *) exit 1 ;;
esac
