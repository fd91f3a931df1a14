{
  "top": "pdcch_decoder",
  "files": [
    "rtl/clock_gate.v",
    "rtl/test_gate.v",
    "rtl/reset_synchronizer.v",
    "rtl/path_memory.v",
    "rtl/channel_buffer.v",
    "rtl/gold_sequence.v",
    "rtl/rate_recovery.v",
    "rtl/crc_row_rom.v",
    "rtl/crc_check.v",
    "rtl/reliability_rom.v",
    "rtl/frozen_set.v",
    "rtl/interleaver_rom.v",
    "rtl/info_queue.v",
    "rtl/engine_control.v",
    "rtl/llr_update.v",
    "rtl/leaf_update.v",
    "rtl/partial_sum.v",
    "rtl/path_sorter.v",
    "rtl/pointer_table.v",
    "rtl/list_decoder.v",
    "rtl/engine_halves.v",
    "rtl/result_packer.v",
    "rtl/chain_stage.v",
    "rtl/polar_engine.v",
    "rtl/hashing_table.v",
    "rtl/hash_multiplier.v",
    "rtl/iterative_divider.v",
    "rtl/candidate_enumerator.v",
    "rtl/fill_sequencer.v",
    "rtl/llr_return_queue.v",
    "rtl/cce_demapper.v",
    "rtl/dispatcher.v",
    "rtl/decode_scheduler.v",
    "rtl/spine_register.v",
    "rtl/reset_distribution.v",
    "rtl/axi_lite_slave.v",
    "rtl/control_registers.v",
    "rtl/register_port.v",
    "rtl/result_fifo.v",
    "rtl/dci_collector.v",
    "rtl/pdcch_decoder.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdcch_decoder_tb",
    "files": [
      "tb/pdcch_decoder_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/extra",
      "tests/schedule"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=interleaved",
      "+test=workload",
      "+test=extremes",
      "+test=early_reject",
      "+test=rnti",
      "+test=stall",
      "+test=core_reset",
      "+test=axi_reset +axi_phase=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +axi_phase=1",
      "+test=regs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "polar_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdcch_decoder/config.mk",
    "sdc": [
      "constraints/pdcch_decoder.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
