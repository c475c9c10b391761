{
  "top": "lacquer_pmi",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/ram_256x64.sv",
    "rtl/ram_128x64.sv",
    "rtl/gram_accumulator.sv",
    "rtl/gram_banks.sv",
    "rtl/twiddle_products.sv",
    "rtl/beam_lane.sv",
    "rtl/cophase_selector.sv",
    "rtl/beam_scorer.sv",
    "rtl/codeword_offset.sv",
    "rtl/codeword_mask.sv",
    "rtl/reciprocal.sv",
    "rtl/table_scaler.sv",
    "rtl/layer_mac_lane.sv",
    "rtl/layer_update.sv",
    "rtl/rank_report.sv",
    "rtl/sequencer.sv",
    "rtl/apb_regs.sv",
    "rtl/lacquer_pmi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.1111, "target_ns": 1.1111},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lacquer_pmi_tb",
    "files": ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_128x64.v", "tb/lacquer_pmi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=partial", "+test=idle", "+test=reset_clk", "+test=reset_pclk",
                 "+test=reset_recommit", "+test=backpressure", "+test=sizes", "+test=configs", "+test=codebook",
                 "+test=apb", "+test=framing"]
  },
  "spec": "doc/spec.rst",
  "model": "model/pmi_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
