#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

tile=${TILE_NETLIST:-build/pea_tile/final.v}
top=${TOP_NETLIST:-}
out=${OUT_DIR:-build/power/tile}
runs=${RUNS:-workload idle partial}
jobs=${THREADS:-4}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
python=${PYTHON:-python3}
mkdir -p "$out"

# NETLISTS
# Each netlist is copied first, so that the activity and the power reports keep one netlist when the flow writes a
# new one. The kit ships Verilog for its RVT cells only. LVT and SLVT cells have the same functions, so the
# simulated copies name the RVT cell instead. Without TOP_NETLIST the top is its RTL around the tile netlists.
for file in $tile $top; do
  [ -f "$file" ] || { echo "FAIL missing netlist $file"; exit 1; }
done
cp "$tile" "$out/pea_tile.v"
tile=$out/pea_tile.v
sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$tile" > "$out/pea_tile_sim.v"
top_files=$($python -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if f != 'rtl/pea_tile.sv'))")
scope_tiles="u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7"
if [ -n "$top" ]; then
  cp "$top" "$out/pea_top.v"
  top=$out/pea_top.v
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$top" > "$out/pea_top_sim.v"
  top_files="$out/pea_top_sim.v"
fi

# BUILD
# The cell models are not traced. The nets between them are, and vcd_window.py finds every pin from its net. The
# bench files stay traced, because turning their tracing off also drops the nets of the top below them.
stdcell=$platform/verilog/stdcell
cells="$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $stdcell/asap7sc7p5t_OA_RVT_TT_201020.v $stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v tests/power/seq_cells.v"
cat > "$out/trace.vlt" <<EOF
\`verilator_config
tracing_off -file "$stdcell/*"
EOF
sources="$cells $top_files $out/pea_tile_sim.v sim/fakeram_256x64.sv sim/fakeram7_64x256.sv
  tb/pea_model.sv tb/pea_stim.sv tb/pea_tb.sv tests/power/power_bench.sv"
stamp=$(cat $sources "$out/trace.vlt" | md5sum | cut -c1-16)
if [ "$(cat "$out/obj/stamp" 2>/dev/null)" != "$stamp" ]; then
  echo "building the gate-level bench in $out/obj"
  rm -rf "$out/obj"
  verilator --binary --timing --trace-vcd --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module power_bench --Mdir "$out/obj" --build-jobs "$jobs" "$PWD/$out/trace.vlt" \
    $(for file in $sources; do case $file in /*) echo "$file" ;; *) echo "$PWD/$file" ;; esac; done) \
    > "$out/build.log" 2>&1 || {
    tail -n 20 "$out/build.log"
    echo "FAIL the gate-level bench did not build"
    exit 1
  }
  echo "$stamp" > "$out/obj/stamp"
fi

# RUNS
# A first run finds the power window that the bench prints. The second dumps the nets and counts each macro's
# enabled cycles in that window, and must find the same window.
for run in $runs; do
  log=$out/$run.log
  "$out/obj/Vpower_bench" +test=$run > "$out/$run.first.log" 2>&1 || true
  grep -q '^BENCH PASS' "$out/$run.first.log" || { tail -n 5 "$out/$run.first.log"; echo "FAIL $run: the bench failed"; exit 1; }
  from=$(sed -n 's/^FIGURE load_from_ns //p' "$out/$run.first.log")
  to=$(sed -n 's/^FIGURE load_to_ns //p' "$out/$run.first.log")
  [ -n "$from" ] && [ -n "$to" ] || { echo "FAIL $run: no power window"; exit 1; }
  "$out/obj/Vpower_bench" +test=$run +power_from_ns=$from +power_to_ns=$to +vcd=$out/$run.vcd > "$log" 2>&1 || true
  grep -q '^BENCH PASS' "$log" || { tail -n 5 "$log"; echo "FAIL $run: the bench failed"; exit 1; }
  grep -q "^FIGURE load_from_ns $from\$" "$log" && grep -q "^FIGURE load_to_ns $to\$" "$log" || {
    echo "FAIL $run: the window moved between the runs"; exit 1; }
  echo "$run: window $from to $to ns, $(grep -c '^MACRO_DUTY' "$log") macros"

  # WINDOWED ACTIVITY
  # One VCD for each tile instance, and one for the top's own nets when the top is a netlist.
  scopes=""
  for instance in $scope_tiles; do
    scopes="$scopes --scope power_bench.bench.dut.$instance=$out/${run}_$instance.vcd"
  done
  $python flow/power/vcd_window.py "$out/$run.vcd" --log "$log" --netlist "$tile" $scopes
  if [ -n "$top" ]; then
    $python flow/power/vcd_window.py "$out/$run.vcd" --log "$log" --netlist "$top" \
      --scope power_bench.bench.dut=$out/${run}_top.vcd
  fi
  rm -f "$out/$run.vcd"
done
