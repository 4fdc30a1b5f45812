#!/bin/sh
# Usage: tests/scan_top/run.sh TOP_NETLIST TILE_NETLIST CHAIN_REPORT OUT_DIR
set -e
cd "$(dirname "$0")/../.."
top=${1:-build/pea_top/6_scan.v}
tile=${2:-build/pea_tile/final.v}
chains=${3:-build/pea_top/reports/scan_chains.txt}
out=${4:-build/pea_top/scan_sim}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
kit=${KIT_DIR:-build/kit}
mkdir -p "$out"
for file in "$top" "$tile" "$chains"; do
  [ -f "$file" ] || { echo "SCAN FAIL missing $file"; exit 1; }
done
echo "top netlist  $top"
echo "tile netlist $tile"
echo "chains       $chains"

# CHAINS
# Rows 0 to 7 are the core chains through the tiles and row 8 the clk_ring chain. Every length counts the
# tiles' flops as well as the top's.
lengths=$(awk 'NR > 1 && $1 ~ /^[0-9]+$/ { printf "+length%d=%d ", $1, $4 }' "$chains")
rows=$(awk 'NR > 1 && $1 ~ /^[0-9]+$/' "$chains" | wc -l)
ring=$(awk 'NR > 1 && $1 == 8 { print $2 " " $3 }' "$chains")
if [ "$rows" != 9 ] || [ "$ring" != "scan_ring_in scan_ring_out" ]; then
  echo "SCAN FAIL $chains has $rows chains, expected 8 core chains and the clk_ring chain 8"
  exit 1
fi

# Every scan flop of the top and of the eight tiles must be on a chain.
chained=$(awk 'NR > 1 && $1 ~ /^[0-9]+$/ { total += $4 } END { print total }' "$chains")
top_flops=$(grep -cE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$top" || true)
tile_flops=$(grep -cE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$tile" || true)
echo "scan flops   $top_flops in the top, $tile_flops in each tile, $chained on the chains"
if [ "$chained" != $((top_flops + 8 * tile_flops)) ]; then
  echo "SCAN FAIL the chains hold $chained flops, the netlists $((top_flops + 8 * tile_flops))"
  exit 1
fi

# CELL MODELS
# Functions and flops come from the kit's typical Liberty, read at run time. Yosys leaves out the integrated
# clock gates, so each one in the netlists gets a latch and an AND gate. The macros take the project's models,
# and test_mode holds them disabled.
libs=""
for flavor in LVT RVT SLVT; do
  libs="$libs $(ls $kit/asap7sc7p5t_*_${flavor}_TT_nldm_*.lib) $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_TT_nldm_220123.lib"
done
yosys -q -l "$out/cells.log" -p "$(for lib in $libs; do printf 'read_liberty -ignore_miss_func %s; ' "$lib"; done) write_verilog -noattr $out/cells.v"
for cell in $(cat "$top" "$tile" | grep -o 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' | sort -u); do
  cat <<MODEL
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL
done > "$out/clock_gates.v"

# Taps, fillers and decaps are not in the Liberty, so any that a netlist lists get empty modules.
for cell in $(cat "$top" "$tile" | grep -oE '\b(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+' | sort -u); do
  echo "module $cell; endmodule"
done > "$out/physical_cells.v"

# BUILD
verilator --binary --timing -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module scan_top_tb \
  -Mdir "$out/obj" -o scan_top_tb "$out/cells.v" "$out/clock_gates.v" "$out/physical_cells.v" \
  sim/fakeram_256x64.sv sim/fakeram7_64x256.sv "$tile" "$top" tests/scan_top/scan_top_tb.sv > "$out/verilator.log" 2>&1 || { tail -n 20 "$out/verilator.log"; exit 1; }

# SHIFT
"$out/obj/scan_top_tb" $lengths > "$out/scan.log" || true
cat "$out/scan.log"
grep -q "^SCAN PASS" "$out/scan.log"
