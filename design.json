{
  "top": "skardu_elf",
  "files": [
    "rtl/skardu_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/domain_reset.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_forward.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/die_rx.sv",
    "rtl/flit_packer.sv",
    "rtl/edge_in.sv",
    "rtl/edge_out.sv",
    "rtl/route_table.sv",
    "rtl/xbar.sv",
    "rtl/barrier.sv",
    "rtl/frame_asm.sv",
    "rtl/die_tx.sv",
    "rtl/config_regs.sv",
    "rtl/skardu_elf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "rxa_clk", "period_ns": 0.7405, "target_ns": 0.7405},
    {"port": "rxb_clk", "period_ns": 0.7405, "target_ns": 0.7405}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rxa_rst_n", "active": "low", "sync": false},
    {"port": "rxb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "skardu_elf_tb",
    "files": ["model/skardu_model_pkg.sv", "tb/skardu_tb_pkg.sv", "tb/die_port_model.sv",
              "tb/adapter_model.sv", "tb/skardu_tests.sv", "tb/skardu_elf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_rx", "+test=ready_random",
                 "+test=ready_hold", "+test=clock_offset", "+test=credits", "+test=collisions",
                 "+test=link_faults", "+test=sources",
                 "+test=release_count", "+test=stale_ack"]
  },
  "spec": "doc/spec.rst",
  "model": "model/skardu_model_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
