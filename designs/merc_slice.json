{
  "top": "merc_slice",
  "files": [
    "rtl/merc_pkg.sv",
    "rtl/merc_bist_march.sv",
    "rtl/merc_clock_gate.sv",
    "rtl/merc_crc32c.sv",
    "rtl/merc_secded_correct.sv",
    "rtl/merc_secded_enc.sv",
    "rtl/merc_secded_syndrome.sv",
    "rtl/merc_slice.sv",
    "rtl/merc_slice_buffer.sv",
    "rtl/merc_slice_channel.sv",
    "rtl/merc_slice_directory.sv",
    "rtl/merc_slice_entries.sv",
    "rtl/merc_slice_fill.sv",
    "rtl/merc_slice_input.sv",
    "rtl/merc_slice_matrix.sv",
    "rtl/merc_slice_merge.sv",
    "rtl/merc_slice_read.sv",
    "rtl/merc_slice_store.sv",
    "rtl/merc_slice_writeback.sv",
    "rtl/merc_sram_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": null,
  "bench": {
    "top": "merc_tb",
    "files": [
      "rtl/merc_reset_sync.sv",
      "rtl/merc_sram_128x64.sv",
      "rtl/merc_sync.sv",
      "rtl/merc_top.sv",
      "rtl/merc_top_arbiter.sv",
      "rtl/merc_top_axi.sv",
      "rtl/merc_top_bist.sv",
      "rtl/merc_top_clk_div.sv",
      "rtl/merc_top_errors.sv",
      "rtl/merc_top_lane.sv",
      "rtl/merc_top_ndr.sv",
      "rtl/merc_top_reset.sv",
      "rtl/merc_top_return.sv",
      "rtl/merc_top_skid.sv",
      "rtl/merc_top_snoop.sv",
      "rtl/merc_top_stage.sv",
      "rtl/merc_top_steer.sv",
      "rtl/merc_top_tap.sv",
      "rtl/merc_top_tap_reg.sv",
      "tb/merc_model.sv",
      "tb/merc_channel_model.sv",
      "tb/merc_host_driver.sv",
      "tb/merc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=workload +ch_latency=32",
      "+test=rotation",
      "+test=stalls",
      "+test=errors",
      "+test=snoops",
      "+test=ordering",
      "+test=resets",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_slice1.u_buffer.u_valid_sram",
      "+test=control",
      "+test=stalls +ch_latency=32 +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/merc_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
