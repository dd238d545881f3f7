{
  "top": "dit_tile",
  "files": [
    "rtl/dit_clock_gate.sv",
    "rtl/dit_clock_mux.sv",
    "rtl/dit_reset_sync.sv",
    "rtl/dit_stream_skid.sv",
    "rtl/dit_sram_256x128.sv",
    "rtl/dit_sram_64x256.sv",
    "rtl/dit_bf16_mul.sv",
    "rtl/dit_fp32_add.sv",
    "rtl/dit_bf16_round.sv",
    "rtl/dit_pe.sv",
    "rtl/dit_pe_array.sv",
    "rtl/dit_bank_pair.sv",
    "rtl/dit_operand_steer.sv",
    "rtl/dit_sequencer.sv",
    "rtl/dit_ingest.sv",
    "rtl/dit_packer.sv",
    "rtl/dit_grad_unpack.sv",
    "rtl/dit_grad_out.sv",
    "rtl/dit_axil_slave.sv",
    "rtl/dit_regs.sv",
    "rtl/dit_counters.sv",
    "rtl/dit_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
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
    "top": "dit_tile_tb",
    "files": [
      "tb/dit_tb_pkg.sv",
      "tb/dit_tb_stream_source.sv",
      "tb/dit_tb_stream_sink.sv",
      "tb/dit_tb_axil_master.sv",
      "tb/dit_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=stalls +seed=6",
      "+test=special",
      "+test=keep",
      "+test=gradstall",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_length",
      "+test=framing",
      "+test=axi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dit_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dit_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "forward_cycles_at_8_pe",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
