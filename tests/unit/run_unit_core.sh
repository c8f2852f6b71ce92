#!/bin/sh
# Runs the unit testbenches of the core-side units and the slot-level benches in Verilator.
set -e
cd "$(dirname "$0")/../.."
build=build/unit_core
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
rtl=$(sed -e 's/[#].*//' rtl/files.f)
models="models/fakeram_256x64.sv models/fakeram7_128x64.sv"
mkdir -p $build

run() {
  top=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 4 --top-module $top \
    -Mdir $build/$top -o $top "$@" >$build/$top.build.log 2>&1
  $build/$top/$top +verilator+seed+1 +verilator+rand+reset+2 >$build/$top.log 2>&1 || true
  line=$(grep -E "^(PASS|FAIL)" $build/$top.log | tail -n 1)
  echo "$line"
  case "$line" in
    PASS*) ;;
    *) echo "FAIL $top: see $build/$top.log"; exit 1 ;;
  esac
}

# UNITS
run sdhc_regs_tb tests/unit/sdhc_regs_tb.sv rtl/sdhc_regs.sv
run sdhc_data_buf_tb tests/unit/sdhc_data_buf_tb.sv rtl/sdhc_data_buf.sv rtl/sdhc_sram_256x64.sv \
  models/fakeram_256x64.sv
run sdhc_axi_master_tb tests/unit/sdhc_axi_master_tb.sv tests/unit/sdhc_axi_master_mem.sv \
  rtl/sdhc_axi_master.sv rtl/sdhc_desc_buf.sv rtl/sdhc_sram_128x64.sv models/fakeram7_128x64.sv
run sdhc_adma_tb tests/unit/sdhc_adma_tb.sv tests/unit/sdhc_axi_master_mem.sv rtl/sdhc_adma.sv \
  rtl/sdhc_axi_master.sv rtl/sdhc_desc_buf.sv rtl/sdhc_sram_128x64.sv models/fakeram7_128x64.sv

# SLOTS
run bergamot_sdhc_smoke_tb tests/unit/bergamot_sdhc_smoke_tb.sv $rtl $models $kit
run bergamot_sdhc_xfer_tb tests/unit/bergamot_sdhc_xfer_tb.sv tests/unit/sdhc_card_model.sv \
  tests/unit/sdhc_axi_master_mem.sv $rtl $models $kit
echo "PASS unit_core"
