#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
mkdir -p build/top_shell
iverilog -g2012 -o build/top_shell/unit.vvp -s pdcch_decoder_unit_tb \
  tests/unit/pdcch_decoder/pdcch_decoder_unit_tb.v \
  tests/unit/pdcch_decoder/decode_scheduler_stand_in.v \
  tests/unit/pdcch_decoder/polar_engine_stand_in.v \
  rtl/clock_gate.v rtl/test_gate.v rtl/reset_synchronizer.v rtl/spine_register.v rtl/reset_distribution.v \
  rtl/axi_lite_slave.v rtl/control_registers.v rtl/register_port.v rtl/result_fifo.v rtl/dci_collector.v \
  rtl/pdcch_decoder.v rtl/sim/ICGx1_ASAP7_75t_R.v rtl/sim/AND2x2_ASAP7_75t_R.v
vvp -n build/top_shell/unit.vvp | grep -q "^BENCH PASS"
vvp -n build/top_shell/unit.vvp +stop_delay=2 | grep -q "^BENCH PASS"
echo "unit bench passed"
