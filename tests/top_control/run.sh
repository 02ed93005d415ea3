#!/bin/bash
# Top-control unit benches
set -u
if [ -z "${BENCH_SIMULATOR:-}" ]; then
  echo "top_control: FAIL, BENCH_SIMULATOR is not set (make sets it from tools/simulate.mk)"
  exit 1
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=$(realpath -m "${TOP_CONTROL_BUILD:-build/top_control/sim}")
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

# build the beam reset bench on one copy of reset_ctrl.sv
build_reset_tb() {
  $BENCH_SIMULATOR --binary --timing -j 1 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module reset_tb -Mdir "$1" -o reset_tb \
    rtl/common/dbf_reset_sync.sv $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v "$2" tests/top_control/reset_tb.sv
}

# build the chip bench, with patched copies in place of the RTL files of the same name
build_chip_tb() {
  local dir=$1
  shift
  local files=()
  for file in rtl/beam/*.sv rtl/top/*.sv; do
    for copy in "$@"; do
      if [ "$(basename "$copy")" = "$(basename "$file")" ]; then file=$copy; fi
    done
    files+=("$file")
  done
  $BENCH_SIMULATOR --binary --timing -j 1 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module chip_tb -Mdir "$dir" -o chip_tb \
    rtl/common/dbf_pkg.sv rtl/common/dbf_sync.sv rtl/common/dbf_reset_sync.sv rtl/common/dbf_clock_gate.sv \
    tests/top_control/sg13g2_*.sv $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    "${files[@]}" -Itests/top_control tests/top_control/chip_tb.sv
}

echo "building control_tb"
$BENCH_SIMULATOR --binary --timing -j 1 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -DFUNCTIONAL --top-module control_tb -Mdir "$out/control_tb" -o control_tb \
  rtl/common/dbf_pkg.sv rtl/common/dbf_sync.sv rtl/common/dbf_reset_sync.sv rtl/common/dbf_clock_gate.sv \
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  rtl/top/reset_ctrl.sv rtl/top/spi_slave.sv rtl/top/dbf_revision.sv rtl/top/regfile.sv rtl/top/mbist.sv \
  rtl/top/vector_gate.sv rtl/top/framer.sv \
  -Itests/top_control tests/top_control/beam_port_model.sv tests/top_control/control_tb.sv \
  > "$out/control_tb.build.log" 2>&1 || { echo "build failed, see $out/control_tb.build.log"; tail -20 "$out/control_tb.build.log"; exit 1; }

echo "building chip_tb"
build_chip_tb "$out/chip_tb" > "$out/chip_tb.build.log" 2>&1 \
  || { echo "build failed, see $out/chip_tb.build.log"; tail -20 "$out/chip_tb.build.log"; exit 1; }

echo "building reset_tb"
build_reset_tb "$out/reset_tb" rtl/top/reset_ctrl.sv > "$out/reset_tb.build.log" 2>&1 \
  || { echo "build failed, see $out/reset_tb.build.log"; tail -20 "$out/reset_tb.build.log"; exit 1; }

# chip_seedN starts the chip bench from random state N. Keep seed 4, from which beam 1 keeps its
# random state until the first core edge, because its reset flop starts at 1 under a core reset that
# is low from time 0 without an edge.
status=0
for run in ${RUNS:-spi resets bist bist_fault framer chip chip_seed2 chip_seed4 chip_seed5 chip_seed11 beam_resets}; do
  echo "run $run"
  if [ "$run" = chip ]; then
    "$out/chip_tb/chip_tb" > "$out/$run.log" 2>&1
  elif [[ "$run" =~ ^chip_seed([0-9]+)$ ]]; then
    "$out/chip_tb/chip_tb" +verilator+rand+reset+2 +verilator+seed+${BASH_REMATCH[1]} > "$out/$run.log" 2>&1
  elif [ "$run" = beam_resets ]; then
    "$out/reset_tb/reset_tb" > "$out/$run.log" 2>&1
  else
    "$out/control_tb/control_tb" +test=$run > "$out/$run.log" 2>&1
  fi
  last=$(grep -E "^BENCH (PASS|FAIL)" "$out/$run.log" | tail -1)
  if [ "$last" = "BENCH PASS" ]; then
    echo "  pass"
  else
    echo "  FAIL: see $out/$run.log"
    grep -E "BENCH ERROR|BENCH FAIL|Error" "$out/$run.log" | head -10
    status=1
  fi
done
echo "model: frame parser on tests/cases/top_control"
python3 model/top_control.py > "$out/model.log" 2>&1 || { echo "  FAIL: model self check"; status=1; }
if python3 model/top_control.py --check tests/cases/top_control/frames_good.hex >> "$out/model.log" 2>&1; then
  echo "  good stream passes"
else
  echo "  FAIL: good stream rejected"
  status=1
fi
for bad in tests/cases/top_control/frames_bad_*.hex; do
  if python3 model/top_control.py --check "$bad" >> "$out/model.log" 2>&1; then
    echo "  FAIL: $(basename "$bad") accepted"
    status=1
  else
    echo "  $(basename "$bad") rejected"
  fi
done

# The output-bus timing assertion must fire when the bus changes a core cycle late.
echo "framer: bus changing late must fail its assertion"
bad=$out/framer_late_bus
rm -rf "$bad" && mkdir -p "$bad/rtl/top"
cp rtl/top/framer.sv "$bad/rtl/top/"
patch -s -p1 -d "$bad" -i "$root/tests/cases/top_control/framer_late_bus.patch"
$BENCH_SIMULATOR --binary --timing -j 1 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -DFUNCTIONAL --top-module control_tb -Mdir "$bad/obj" -o control_tb \
  rtl/common/dbf_pkg.sv rtl/common/dbf_sync.sv rtl/common/dbf_reset_sync.sv rtl/common/dbf_clock_gate.sv \
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  rtl/top/reset_ctrl.sv rtl/top/spi_slave.sv rtl/top/dbf_revision.sv rtl/top/regfile.sv rtl/top/mbist.sv \
  rtl/top/vector_gate.sv "$bad/rtl/top/framer.sv" \
  -Itests/top_control tests/top_control/beam_port_model.sv tests/top_control/control_tb.sv \
  > "$bad/build.log" 2>&1 || { echo "  FAIL: build, see $bad/build.log"; status=1; }
"$bad/obj/control_tb" +test=framer > "$bad/run.log" 2>&1
if grep -q "Assertion failed" "$bad/run.log"; then
  echo "  assertion fired"
else
  echo "  FAIL: the late bus passed, see $bad/run.log"
  status=1
fi

# Reads and writes of one macro right after reset must fire the beam assertion once the reset is released.
echo "chip: a read and a write on one macro after reset must fail its assertion"
bad=$out/beam_ctrl_hit_after_reset
rm -rf "$bad" && mkdir -p "$bad/rtl/beam"
cp rtl/beam/beam_ctrl.sv "$bad/rtl/beam/"
patch -s -p1 -d "$bad" -i "$root/tests/cases/top_control/beam_ctrl_hit_after_reset.patch"
build_chip_tb "$bad/obj" "$bad/rtl/beam/beam_ctrl.sv" > "$bad/build.log" 2>&1 || { echo "  FAIL: build, see $bad/build.log"; status=1; }
for start in default 4; do
  log=$bad/run_$start.log
  if [ $start = default ]; then
    "$bad/obj/chip_tb" +verilator+error+limit+4 > "$log" 2>&1
  else
    "$bad/obj/chip_tb" +verilator+rand+reset+2 +verilator+seed+$start +verilator+error+limit+4 > "$log" 2>&1
  fi

  # look for all four beams, each first after the release
  release=$(grep -n -m1 "^chip_tb: rst_n released" "$log" | cut -d: -f1)
  for beam in 0 1 2 3; do
    line=$(grep -n -m1 "Assertion failed in chip_tb.dut.u_beam$beam\." "$log" | cut -d: -f1)
    if [ -n "$release" ] && [ -n "$line" ] && [ "$line" -gt "$release" ]; then
      echo "  start $start: beam $beam fired after rst_n rose, at $(sed -n "${line}s/^\[\([0-9]*\)\].*/\1/p" "$log") ps"
    else
      echo "  FAIL: start $start: beam $beam did not fire after rst_n rose, see $log"
      status=1
    fi
  done
done

# A beam whose reset never falls during the chip reset must fail the bench, not run unchecked.
echo "chip: a beam reset held high must fail the bench"
bad=$out/reset_ctrl_beam_held_high
rm -rf "$bad" && mkdir -p "$bad/rtl/top"
cp rtl/top/reset_ctrl.sv "$bad/rtl/top/"
patch -s -p1 -d "$bad" -i "$root/tests/cases/top_control/reset_ctrl_beam_held_high.patch"
build_chip_tb "$bad/obj" "$bad/rtl/top/reset_ctrl.sv" > "$bad/build.log" 2>&1 || { echo "  FAIL: build, see $bad/build.log"; status=1; }

# The all-zero start is left out, because a reset flop that starts at 0 looks reset to the bench.
for seed in 2 4; do
  log=$bad/run_seed$seed.log
  "$bad/obj/chip_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
  if grep -q "^BENCH FAIL" "$log" && grep -q "^BENCH ERROR chip .*beam reset pins seen low" "$log"; then
    echo "  seed $seed failed:$(grep -m1 '^BENCH ERROR chip .*beam reset pins seen low' "$log" | cut -d: -f2-)"
  else
    echo "  FAIL: seed $seed passed the beam reset check, see $log"
    status=1
  fi
done

# Every broken beam reset multiplexer must fail the beam reset bench with an error of its own.
echo "beam_resets: broken beam reset multiplexers must fail"
for patch in tests/cases/top_control/beam_reset_*.patch; do
  name=$(basename "$patch" .patch)
  bad=$out/$name
  rm -rf "$bad" && mkdir -p "$bad/rtl/top"
  cp rtl/top/reset_ctrl.sv "$bad/rtl/top/"
  if ! patch -s -p1 -d "$bad" -i "$root/$patch"; then
    echo "  FAIL: $name does not apply"
    status=1
    continue
  fi
  if ! build_reset_tb "$bad/obj" "$bad/rtl/top/reset_ctrl.sv" > "$bad/build.log" 2>&1; then
    echo "  FAIL: $name does not build, see $bad/build.log"
    status=1
    continue
  fi
  "$bad/obj/reset_tb" > "$bad/run.log" 2>&1
  if grep -q "^BENCH FAIL" "$bad/run.log" && grep -q "^BENCH ERROR" "$bad/run.log"; then
    echo "  $name failed, $(grep -c '^BENCH ERROR' "$bad/run.log") errors, first:$(grep -m1 '^BENCH ERROR' "$bad/run.log" | cut -d: -f2-)"
  else
    echo "  FAIL: $name passed, see $bad/run.log"
    status=1
  fi
done

if [ $status -eq 0 ]; then echo "top_control: all runs passed"; else echo "top_control: FAILED"; fi
exit $status
