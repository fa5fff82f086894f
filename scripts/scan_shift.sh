#!/usr/bin/env bash
# ===========================================================================
# scan_shift.sh: scan shift simulation through every chain
# ===========================================================================
# Usage: scripts/scan_shift.sh LEVEL NETLIST [TILE_NETLIST]
set -uo pipefail

level=${1:-}
netlist=${2:-}
tile_netlist=${3:-}
work=${SIM_DIR:-build/simcheck/scan_$level}
chains=${CHAINS:-build/$level/4_scan_chains.txt}
tile_chains=${TILE_CHAINS:-build/tile/4_scan_chains.txt}
kit_ref=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_models=$kit_ref/sg13g2_sram/verilog

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
case $level in
  tile)
    chain_count=4
    sources=("$netlist")
    srams=(RM_IHPSG13_1P_512x64_c2_bm_bist)
    ;;
  top)
    chain_count=16
    sources=("$netlist" "$tile_netlist")
    srams=(RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist)
    ;;
  *)
    fail "level must be tile or top, not '$level'"
    ;;
esac

for file in "${sources[@]}" "$chains" "$tile_chains"; do
  [ -n "$file" ] && [ -s "$file" ] || fail "missing input '$file'"
done
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Chain lengths
# ---------------------------------------------------------------------------
# Lockup latches pass data while their clock is low and add no cycle. A top
# chain k runs through chain k mod 4 of tile k / 4 before its own segment.
flop_counts() {
  awk -v chains="$2" '
    $1 == "chain" && $3 !~ /^scan_lockup_/ { count[$2]++ }
    END { for (k = 0; k < chains; k++) print count[k] + 0 }' "$1"
}

if [ "$level" = tile ]; then
  flop_counts "$chains" 4 > "$work/lengths.txt"
else
  paste <(flop_counts "$tile_chains" 4 | awk '{ for (n = 0; n < 4; n++) tile[NR - 1 + 4 * n] = $1 }
                                             END { for (k = 0; k < 16; k++) print tile[k] }') \
        <(flop_counts "$chains" 16) | awk '{ print $1 + $2 }' > "$work/lengths.txt"
fi
chains_found=$(awk '$1 > 0' "$work/lengths.txt" | wc -l)
[ "$chains_found" -eq "$chain_count" ] || fail "$chains lists $chains_found of $chain_count chains"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# Yosys writes the cells from the Liberty functions. Its flops use
# nonblocking assignments, so flops behind a deeper clock tree still take
# the old data of the flop before them. The clock gate, which it leaves out,
# comes from the kit's Verilog models.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
  || fail "cell models from the Liberty file"
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$kit_ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/clock_gate.v"
grep -q '^endmodule' "$work/clock_gate.v" || fail "clock gate model from the kit's Verilog models"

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
timeout 1200 verilator --binary --timing -j 4 --x-initial unique "${defines[@]}" \
  --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --Mdir "$work/obj" -o scan_shift_tb \
  tb/netlist/scan_shift_tb.sv "${sources[@]}" "$work/cells.v" "$work/clock_gate.v" "$kit_ref/sg13g2_stdcell/verilog/sg13g2_udp.v" "${sram_files[@]}" \
  > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "build, see $work/build.log"; }
echo "Built in $((SECONDS - start_time)) s"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# Verilator has no unknown value, so every run is made from an all-0 and
# from an all-1 start. An output that still depends on the start after the
# flush fails one of the two.
failures=0
for resets in asserted released toggled; do
  for start in 0 1; do
    run=${resets}_$start
    timeout 600 "$work/obj/scan_shift_tb" +lengths="$work/lengths.txt" +resets=$resets \
      +verilator+rand+reset+$start > "$work/$run.log" 2>&1
    if ! grep -q '^SCAN PASS' "$work/$run.log"; then
      failures=$((failures + 1))
    fi
    summary=$(grep -m1 '^SCAN' "$work/$run.log" || echo "SCAN FAIL: no result, see $work/$run.log")
    printf '%-12s start %s  %s\n' "$resets" "$start" "$summary"
    grep '^CHAIN' "$work/$run.log" | grep -q FAIL && grep '^CHAIN.*FAIL' "$work/$run.log"
  done
done

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
echo
echo "Chain  Expected  Found"
grep -h '^CHAIN' "$work"/*_[01].log | awk '
  { expected[$2] = $6; found[$2] = found[$2] " " $4; verdict[$2] = (verdict[$2] == "FAIL" || $NF == "FAIL") ? "FAIL" : "PASS" }
  END { for (k = 0; k in expected; k++) printf "%5d  %8d %s  %s\n", k, expected[k], found[k], verdict[k] }'
echo
if [ "$failures" -ne 0 ]; then
  fail "$failures of 6 runs, $level level, $netlist"
fi
echo "SCAN PASS: $chain_count chains in 6 runs, $level level, $netlist, $((SECONDS - start_time)) s"
