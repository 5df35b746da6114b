#!/bin/bash
# Quick cell counts of the peripheral units: yosys synth, abc on the slow liberty.
set -e
cd "$(dirname "$0")/../../.."
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
out=build/periph/cells
mkdir -p $out

macros=""
for macro in 1P_512x64 1P_512x32 1P_256x32 2P_512x32 2P_256x32; do
  macros="$macros read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib;"
done

count() {
  local name=$1 top=$2 files=$3 params=$4
  yosys -q -l $out/$name.log -p "
    read_liberty -lib $liberty; $macros
    read_slang $files --top $top $params
    hierarchy -top $top
    chformal -remove
    synth -top $top -flatten
    dfflibmap -liberty $liberty
    abc -liberty $liberty
    opt_clean
    tee -o $out/$name.stat stat -liberty $liberty" >/dev/null
  local cells=$(awk '/cells$/ {print $1; exit}' $out/$name.stat)
  local flops=$(grep -E 'sg13g2_(dfrbp|dfrbpq|sdfbbp)' $out/$name.stat | awk '{s+=$1} END {print s+0}')
  local area=$(awk '/Chip area/ {print $NF; exit}' $out/$name.stat)
  printf "%-22s %7s cells %6s flops  %10s um2\n" $name $cells $flops $area
}

count sram_1p_512x64     sram_1p_512x64 rtl/sram_1p_512x64.v
count sram_2p_512x32     sram_2p_512x32 rtl/sram_2p_512x32.v
count output_port        output_port    "rtl/output_port.v rtl/clock_mux.v"
count spi_slave          spi_slave      "rtl/spi_slave.v rtl/sync_bit.v"
count reg_file           reg_file       rtl/reg_file.v
count mbist              mbist          rtl/mbist.v
count mbist_collar_1p64  mbist_collar   rtl/mbist_collar.v "-G DATA_WIDTH=64"
count mbist_collar_2p32  mbist_collar   rtl/mbist_collar.v "-G TWO_PORT=1"
count reset_sync         reset_sync     rtl/reset_sync.v
count sync_bit           sync_bit       rtl/sync_bit.v
