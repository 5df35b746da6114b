#!/bin/bash
# Unit tests of the peripheral units on Icarus with the kit's SRAM and cell models.
cd "$(dirname "$0")/../../.."
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
macros="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
out=build/periph/unit
mkdir -p $out

passed=0
failed=0

# With test names given, only those run
names=" $* "
chosen() {
  [ "$names" = "  " ] || [[ "$names" == *" $1 "* ]]
}

# name, top, plusargs, files
run() {
  local name=$1 top=$2 args=$3
  shift 3
  chosen $name || return 0
  if ! iverilog -g2012 -DFUNCTIONAL -o $out/$top.vvp -s $top "$@" > $out/$top.build.log 2>&1; then
    echo "FAIL $name: build, see $out/$top.build.log"
    failed=$((failed + 1))
    return
  fi
  vvp -n $out/$top.vvp $args > $out/$name.log 2>&1
  if grep -q " 0 failed" $out/$name.log && ! grep -q "^ERROR\|FAIL" $out/$name.log; then
    echo "pass $name: $(grep ' passed, ' $out/$name.log | tail -n 1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: see $out/$name.log"
    failed=$((failed + 1))
  fi
}

run sram_wrappers tb_sram_wrappers "" tests/unit/periph/tb_sram_wrappers.sv \
  rtl/sram_1p_256x32.v rtl/sram_2p_256x32.v $macros
run output_port tb_output_port "" tests/unit/periph/tb_output_port.sv \
  rtl/output_port.v rtl/clock_mux.v rtl/reset_sync.v rtl/sram_1p_256x32.v $macros $cells
run spi_reg tb_spi_reg "" tests/unit/periph/tb_spi_reg.sv \
  rtl/spi_slave.v rtl/reg_file.v rtl/sync_bit.v rtl/reset_sync.v $cells
mbist_files="tests/unit/periph/tb_mbist.sv rtl/mbist.v rtl/mbist_collar.v rtl/sram_1p_512x64.v
  rtl/sram_1p_512x32.v rtl/sram_1p_256x32.v rtl/sram_2p_512x32.v rtl/sram_2p_256x32.v $macros"
run mbist tb_mbist "" $mbist_files
run mbist_fault_a2 tb_mbist "+fault_a2" $mbist_files
run mbist_fault_hist_b tb_mbist "+fault_hist_b" $mbist_files
core_files="tests/unit/periph/tb_core_bist.sv $(ls rtl/*.v | grep -v ppmrx_chip) $macros $cells"
run core_bist tb_core_bist "" $core_files
run core_bist_fault_c1 tb_core_bist "+fault_c1" $core_files
run core_decoded tb_core_decoded "" tests/unit/periph/tb_core_decoded.sv \
  $(ls rtl/*.v | grep -v ppmrx_chip) $macros $cells

# the kit-rule assertions must fire on a violation
if chosen sram_wrappers; then
  vvp -n $out/tb_sram_wrappers.vvp +bad_bist > $out/sram_bad_bist.log 2>&1
  vvp -n $out/tb_sram_wrappers.vvp +bad_collision > $out/sram_bad_collision.log 2>&1
  if grep -q "^ERROR" $out/sram_bad_bist.log && grep -q "^ERROR" $out/sram_bad_collision.log; then
    echo "pass sram_assertions: both violations reported"
    passed=$((passed + 1))
  else
    echo "FAIL sram_assertions: a violation went unreported"
    failed=$((failed + 1))
  fi
fi

if [ $((passed + failed)) -eq 0 ]; then
  echo "FAIL no test named$names"
  failed=1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
