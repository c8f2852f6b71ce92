#!/bin/sh
# Lints the link units and runs their unit testbenches in Verilator.
set -e
cd "$(dirname "$0")/../.."
build=build/unit_link
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit="-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v -v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
mkdir -p $build

# LINT
for unit in sdhc_sync sdhc_reset_sync sdhc_lane_fifo sdhc_link_phy; do
  verilator --lint-only -Wall --top-module $unit rtl/$unit.sv rtl/sdhc_sync.sv -Wno-MODDUP
done
# The port name abort is also a C++ word, which Verilator only notes.
verilator --lint-only -Wall -Wno-SYMRSVDWORD --top-module sdhc_link_core rtl/sdhc_link_core.sv
for unit in sdhc_clock_gate sdhc_clock_mux_test sdhc_clock_mux_gf; do
  verilator --lint-only -Wall --timescale 1ns/1ps --top-module $unit rtl/$unit.sv $kit 2>&1 \
    | grep "rtl/" && exit 1
done

# DEPTH CHECK
# Elaboration must stop at a depth that is not 8, 16 or 32.
for depth in 8 16 32; do
  verilator --lint-only -GDEPTH=$depth --top-module sdhc_lane_fifo rtl/sdhc_lane_fifo.sv rtl/sdhc_sync.sv
done
if verilator --lint-only -GDEPTH=24 --top-module sdhc_lane_fifo rtl/sdhc_lane_fifo.sv rtl/sdhc_sync.sv \
    >$build/depth24.log 2>&1; then
  echo "FAIL depth 24 was accepted"
  exit 1
fi
grep -q "DEPTH must be 8, 16 or 32" $build/depth24.log
echo "PASS depth 24 rejected"

# TESTBENCHES
run() {
  top=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module $top -Mdir $build/$top "$@" \
    >$build/$top.build.log 2>&1
  $build/$top/V$top | tee $build/$top.log
  grep -q "^PASS $top" $build/$top.log
}

run tb_lane_fifo rtl/sdhc_lane_fifo.sv rtl/sdhc_sync.sv tests/unit/tb_lane_fifo.sv
run tb_link_phy rtl/sdhc_link_phy.sv rtl/sdhc_lane_fifo.sv rtl/sdhc_sync.sv tests/unit/tb_link_phy.sv
run tb_link_core rtl/sdhc_link_core.sv rtl/sdhc_lane_fifo.sv rtl/sdhc_sync.sv tests/unit/tb_link_core.sv
run tb_clock_reset --timescale 1ns/1ps rtl/sdhc_clock_mux_gf.sv rtl/sdhc_clock_mux_test.sv rtl/sdhc_reset_sync.sv \
  rtl/sdhc_clock_gate.sv tests/unit/tb_clock_reset.sv $kit
echo "PASS unit_link"
