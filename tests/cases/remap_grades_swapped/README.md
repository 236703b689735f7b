## Memory and clock-cell map

The memories and clock gates of the detector stand behind per-kit wrappers
(`rtl/ihp` and `rtl/sky130`), and the rest of the RTL is common to both kits.
IHP SG13G2 is the implementation kit, and sky130 is kept as a synthesized
reference whose netlist must give the same decision stream. The IHP
wrappers tie the macros' BIST ports off, and a 256x64 survivor memory takes
two sky130 macros, one for each 32-bit half.

The following table maps each memory and clock-gate instance by its role
and gives its count on each kit in each speed grade. An instance pattern is
a path in the flattened netlist, in which `*` stands for any run of
characters. Every memory and clock-gate instance of either netlist must
match exactly one row, every row must match the number of instances that
its grade's columns give on each kit, and every BIST pin of an IHP macro
must be tied to 0. A row whose instances do not exist in a grade gives 0
there. The compare-select has two slices at 4 lanes and one at 8 lanes, so
the gate of slice 1 exists only at 4 lanes. `scripts/remap_check.py` checks
both netlists of one grade against that grade's columns, and the check runs
per grade (`make remap-check` at 4 lanes, `make lanes8-remap-check` at
8 lanes).

| Role | Instance pattern | IHP cell | sky130 cell | IHP at 4 lanes | sky130 at 4 lanes | IHP at 8 lanes | sky130 at 8 lanes |
|---|---|---|---|---|---|---|---|
| tap memory | `u_branch*.u_tap_store.g_tap[*].u_sram.u_macro` | `RM_IHPSG13_2P_256x32_c2_bm_bist` | `sky130_sram_1kbyte_1rw1r_32x256_8` | 12 | 12 | 12 | 12 |
| sample buffer memory | `u_sample_buffer.u_sram_*.u_macro` | `RM_IHPSG13_2P_256x32_c2_bm_bist` | `sky130_sram_1kbyte_1rw1r_32x256_8` | 3 | 3 | 3 | 3 |
| survivor memory | `u_survivor.g_macro[*].u_sram.u_macro*` | `RM_IHPSG13_1P_256x64_c2_bm_bist` | `sky130_sram_1kbyte_1rw1r_32x256_8` | 3 | 6 | 3 | 6 |
| tap write register gate | `u_branch*.u_tap_store.u_write_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 4 | 4 | 4 | 4 |
| tap pin register gate | `u_branch*.u_tap_store.u_pin_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 4 | 4 | 4 | 4 |
| predictor stage gates | `u_branch*.u_predictor.u_s*_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 12 | 12 | 12 | 12 |
| tap hold group gates | `u_branch*.u_tap_hold.g_group[*].u_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 12 | 12 | 12 | 12 |
| tap hold entry gates | `u_branch*.u_tap_hold.g_entry[*].u_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 96 | 96 | 96 | 96 |
| LMS stage gates | `u_branch*.u_lms.u_l*_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 12 | 12 | 12 | 12 |
| sample buffer head gate | `u_sample_buffer.u_head_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |
| sample word gate | `u_sample_buffer.u_sample_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |
| AHB-Lite address gate | `u_ahb_regs.u_address_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |
| control register gate | `u_ahb_regs.u_control_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |
| seed register gates | `u_ahb_regs.g_seed[*].u_seed_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 12 | 12 | 12 | 12 |
| register set copy gate | `u_config_cdc.u_copy_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |
| sequencer seed gate | `u_sequencer.u_seed_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |
| sequencer symbol gate | `u_sequencer.u_symbol_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |
| combiner input gate | `u_combiner.u_in_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |
| combiner sum gate | `u_combiner.u_sum_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |
| path metric read gate | `u_acs.u_read_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |
| candidate gate | `u_acs.u_cand_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |
| compare-select slice 0 gate | `u_acs.g_slice[0].u_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |
| compare-select slice 1 gate | `u_acs.g_slice[1].u_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 0 | 0 | 1 | 1 |
| path metric bank gates | `u_acs.g_bank[*].g_group[*].u_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 16 | 16 | 16 | 16 |
| winner gate | `u_acs.u_win_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |
| best state stage gate | `u_acs.u_stage_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |
| best state scan gate | `u_acs.u_scan_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |
| survivor bookkeeping gate | `u_survivor.u_book_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |
| survivor pin register gate | `u_survivor.u_pin_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |
| decision queue entry gates | `u_decision_queue.g_entry[*].u_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 8 | 8 | 8 | 8 |
| decision output gate | `u_decision_queue.u_out_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 1 | 1 |

At 4 lanes the counts add up to 18 IHP macros, 21 sky130 macros and 195
clock gates on each kit, and at 8 lanes to the same macros and 194 clock
gates.
