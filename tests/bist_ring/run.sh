#!/bin/sh
# Usage: TOP_NETLIST=... TILE_NETLIST=... OUT_DIR=... tests/bist_ring/run.sh [clean] [fault] [unexpected]
set -e
cd "$(dirname "$0")/../.."

latest() {
  for stage in final 6_scan; do
    [ -f "build/$1/$stage.v" ] && { echo "build/$1/$stage.v"; return; }
  done
  echo "build/$1/1_synth.v"
}

top=${TOP_NETLIST:-$(latest pea_top)}
tile=${TILE_NETLIST:-$(latest pea_tile)}
out=${OUT_DIR:-build/bist_ring}
runs=${*:-clean fault}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
limit=${SIM_TIMEOUT:-1800}
mkdir -p "$out"

for name in $runs; do
  case $name in
    clean|fault|unexpected) ;;
    *) echo "unknown run $name: use clean, fault or unexpected"; exit 1 ;;
  esac
done

# FAULT
pe=${FAULT_PE:-5}
macro=${FAULT_MACRO:-bank1}
case $pe in
  [0-7]) ;;
  *) echo "FAULT_PE must be 0 to 7"; exit 1 ;;
esac
case $macro in
  bank0) index=$((3 * pe)) ;;
  bank1) index=$((3 * pe + 1)) ;;
  line)  index=$((3 * pe + 2)) ;;
  *) echo "FAULT_MACRO must be bank0, bank1 or line"; exit 1 ;;
esac
fault="+stuck_macro=g_pe[$pe].u_$macro +stuck_word=${FAULT_WORD:-90} +stuck_bit=${FAULT_BIT:-17} +stuck_value=${FAULT_VALUE:-0}"
expect_fail=$(printf '%06x' $((1 << index)))
status_diff=$(printf '%010x' $((1 << (12 + index))))

# NETLISTS
# The kit ships Verilog for its RVT cells only. LVT and SLVT cells have the same functions, so the copies
# simulated here name the RVT cell instead.
for file in "$top" "$tile"; do
  [ -f "$file" ] || { echo "missing netlist $file"; exit 1; }
done
sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$top" > "$out/pea_top.v"
sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$tile" > "$out/pea_tile.v"
tiles=$(grep -cE '^ *pea_tile +\\?u_tile_[0-7] ' "$out/pea_top.v" || true)
if [ "$tiles" != 8 ]; then
  echo "the top netlist has $tiles of the 8 pea_tile instances u_tile_0 to u_tile_7"
  exit 1
fi

# The cell mix shows which stage a netlist comes from: scan flops after the scan stage, clock tree cells after
# the clock tree, hold buffers after repair. The flow names the latter two clkbuf, clkload and hold.
summary() {
  awk -v file="$2" -v level="$1" '
    /^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ / {
      cells++
      name = $2
      sub(/^\\/, "", name)
      if ($1 ~ /^SDFH/) scan++
      if ($1 ~ /^DFFH/) plain++
      if ($1 ~ /^ICG/) gates++
      if (name ~ /^clk(buf|load)/) tree++
      if (name ~ /^hold/) hold++
      if ($1 ~ /^(TAPCELL|FILLER|DECAP)/) physical++
    }
    / fakeram[0-9_x]+ / { macros++ }
    END {
      printf "%-4s netlist %s: %d cells, %d scan flops, %d other flops, %d clock gates, %d clock tree cells,",
        level, file, cells, scan, plain, gates, tree
      printf " %d hold buffers, %d tap or fill cells, %d macros\n", hold, physical, macros
    }' "$3"
}
summary top "$top" "$out/pea_top.v"
summary tile "$tile" "$out/pea_tile.v"

# BUILD
# The kit's flops and clock gates are replaced by tests/bist_ring/seq_cells.v. A clean run uses the project's
# macro models, a run with a fault the copies that can hold one bit.
cells="$platform/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $platform/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $platform/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v $platform/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $platform/verilog/stdcell/empty.v tests/bist_ring/seq_cells.v"

compile() {
  name=$1
  shift
  iverilog -g2012 -s bist_ring_tb -o "$out/$name.vvp" $cells "$out/pea_top.v" "$out/pea_tile.v" "$@" \
    tests/bist_ring/bist_ring_tb.sv > "$out/$name.iverilog.log" 2>&1 || {
    tail -n 20 "$out/$name.iverilog.log"
    echo "$name build failed"
    return 1
  }
}

builds=""
case " $runs " in *" clean "*) builds="clean" ;; esac
case " $runs " in *" fault "*|*" unexpected "*) builds="$builds faulty" ;; esac
pids=""
for build in $builds; do
  if [ "$build" = clean ]; then
    compile clean sim/fakeram_256x64.sv sim/fakeram7_64x256.sv &
  else
    compile faulty tests/bist_ring/fakeram_256x64.sv tests/bist_ring/fakeram7_64x256.sv &
  fi
  pids="$pids $!"
done
built=yes
for pid in $pids; do
  wait "$pid" || built=no
done
[ "$built" = yes ] || exit 1

# RUNS
# The unexpected run injects the fault but expects none, so it must fail.
simulate() {
  name=$1
  shift
  start=$(date +%s)
  result=0
  timeout "$limit" vvp -n "$@" > "$out/$name.log" 2>&1 || result=$?
  echo "$result $(($(date +%s) - start))" > "$out/$name.result"
}

for name in $runs; do
  case $name in
    clean)      simulate clean "$out/clean.vvp" & ;;
    fault)      simulate fault "$out/faulty.vvp" $fault +expect_fail=$expect_fail & ;;
    unexpected) simulate unexpected "$out/faulty.vvp" $fault & ;;
  esac
done
wait

# RESULTS
failures=0
for name in $runs; do
  read -r result seconds < "$out/$name.result"
  faults=$(grep -c '^FAULT' "$out/$name.log" || true)
  echo
  echo "$name run: exit $result, $seconds s, $faults fault(s) injected"
  grep -E '^(FAULT|status|expected|polls|BIST)' "$out/$name.log" || tail -n 5 "$out/$name.log"
  case $name in
    clean)
      ok=$([ "$result" = 0 ] && [ "$faults" = 0 ] && grep -q '^BIST PASS' "$out/$name.log" && echo yes || true) ;;
    fault)
      ok=$([ "$result" = 0 ] && [ "$faults" = 1 ] && grep -q '^BIST PASS' "$out/$name.log" && echo yes || true) ;;
    unexpected)
      ok=$([ "$result" = 0 ] && [ "$faults" = 1 ] && grep -q '^BIST PASS' "$out/$name.log" && echo yes || true)
      if grep -q "^BIST FAIL status differs in bits $status_diff\$" "$out/$name.log"; then
        echo "the status differs from a clean one in bits $status_diff, the fail bit of the faulty macro"
      fi ;;
  esac
  if [ "$ok" = yes ]; then
    echo "$name run passes"
  else
    echo "$name run fails"
    failures=$((failures + 1))
  fi
done

echo
if [ "$failures" != 0 ]; then
  echo "BIST RING FAIL"
  exit 1
fi
echo "BIST RING PASS"
