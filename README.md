# MLSE Detector for IHP SG13G2

A four-branch diversity maximum-likelihood sequence detector for 8-PSK over
a channel with two symbols of memory: 64 trellis states, per-survivor LMS
tracking of three complex taps per branch, 20-bit modulo path metrics and a
traceback of 8 to 64 symbols. Samples enter on the front-end clock
(61.44 MHz), decisions leave with valid/ready on the core clock (137 MHz),
and an AHB-Lite slave on the fabric clock (100 MHz) holds the settings. The
partition `mlse_branch` holds one diversity branch's taps, predictions and
LMS update and is placed four times under the top `mlse_top`, which holds
the sample buffer, combiner, compare-select, survivor memory and registers.
There are 18 SRAM macros. sky130 is kept as a synthesized reference.

![Top level, routed](runs/mlse_top_final.png)

The specification, the description of the ports and registers, and the
findings of the plan's review are in doc/. The tools and the step each one
runs are listed in tools/README.rst.

## Targets and results

This is release 1.1. `make signoff` from a clean checkout of the release
commit built both levels, passed a whole run of the sign-off command at each
(SIGNOFF PASS) and passed every one of the project's own checks on the same
layouts (runs/2026-12-24_release_1.1.rst). The following table gives each
target of the requirements against the measured figure, with the run that
made it: "sign-off" is the sign-off command's run in that build.
Timing is at the slow corner (1.08 V, 125 C) with 5% derates and extracted
parasitics unless the row says otherwise.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | sign-off |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | sign-off |
| Core clock | 7.30 ns, setup met | partition +0.323 ns, top +0.985 ns, flat +0.323 ns | sign-off; `make flat-timing` |
| Front-end and fabric clocks | 16.276 ns and 10.0 ns | flat +3.267 ns and +1.246 ns | `make flat-timing` |
| Hold, slow and fast | met with 50 ps uncertainty | partition +0.116 ns, top +0.105 ns, flat +0.105 ns (fast) | sign-off; `make flat-timing` |
| Port budgets | samples 7.3 ns, decisions 4.75 ns, AHB-Lite 5.0 ns | met in both modes at every corner | sign-off `sdc`, `slack` |
| Modes | func, and shift at 25 MHz | both met; shift setup +19.99 ns flat (fe_clk) | `make flat-timing` |
| Scan | full scan, chains of at most 500 | partition 8 chains of 460; top 14 of 339 (clk), 151 (fe_clk), 430 (hclk); every chain shifts | `make scan-shift-branch scan-shift-top SCAN_STAGE=final` |
| Utilization per partition | 52% | 51.9% placed at the first placement, 53.0% routed | runs/2026-12-23_placement.rst; sign-off `placement` |
| Outline | at most 1,380,000 um2 (partition) and 7,260,000 um2 (top) | 1,349,814 um2 and 7,099,531 um2 | sign-off `goals` |
| Channels between partitions | at most 30 um | 30 um | `make mlse_top-check` |
| Routing layers | signals Metal1 to Metal5; grids TopMetal1 (partition), TopMetal2 (top) | as required | sign-off `routing` |
| Static IR drop | 1.5% per level, 3% in all | fed over every top strap: partition 0.09%, top 0.10%; edge-fed: partition 0.09%, top 0.52% | sign-off `ir`; `make edge-ir` |
| Power, workload | none set | partition 19.16 mW, top 92.77 mW with four partitions | sign-off `power` |
| Partition size | 17,000 cells planned | 17,524 cells with LANES = 4 | sign-off `size` |
| Cells in all | about 84,000 placed: 17,000 per partition, 16,000 of the top's own | synthesized 83,276 in all (partition 17,524, top's own 13,180); placed without fill or diodes 110,699 in all (partition 22,338, top's own 21,347), of them 3,891 clock tree, 3,423 hold, 18,394 repair, 885 port buffers and 4,272 tie cells; specification, section 9 | `make cell-count` |
| Symbol period | 64 x 8 / LANES + 16 cycles | 144 cycles at LANES = 4 (0.95 Msym/s) | testbench `workload` |
| Testbench | every run passes; coverage 90%; mutants 26 of 30 and 14 of 20 | 12 runs and 3 directed runs pass; lines 100%, branches 100%; mutants 26 of 30 and 18 of 20 (top), 29 of 30 and 16 of 20 (partition) | sign-off `bench`, `coverage`, `mutants`; runs/2026-12-24_mutants.rst |
| Four-state after reset | no unknown control output | none, on the RTL and the synthesized netlists | `make xcheck-rtl xcheck-netlist` |
| sky130 reference | same decision stream as IHP | identical in the 11 runs that give decisions | `make stream-compare` |
| Memory and clock-cell map | every instance matched, in each grade | 213 IHP and 216 sky130 instances matched at 4 lanes | `make remap-check`, run per grade |
| Clock-path slew | a limit in every SDC; 0.25 ns at every clock-path pin (specification, section 5.6) | worst 0.224 ns (top, slow corner, a memory branch's repeater input) over every corner and mode; at the registers' clock pins 84 ps (partition) and 86 ps (top) at the typical corner, against sign-off's 150 ps | `make clock-slew`; sign-off `clocks` |
| DRC, LVS, antennas | clean, no waiver | 0 markers with the kit's main and extra rules, LVS clean, 0 antenna violations at both levels; density rules not run, no metal fill | sign-off `drc`, `lvs`, `antenna` |

The clock trees are measured by `make clock-report` on the layouts of the
release build. At the slow corner the core clock reaches the top's registers
at 2.258 ns on average with 0.208 ns of skew, and the partition's at
1.576 ns with 0.137 ns. The memories lead their registers by 0.48 to
0.66 ns. Every SDC limits the slew at every clock-path pin to 0.25 ns, and
`make clock-slew`, part of `make signoff`, measures it at every pin of the
trees at each corner and mode with sign-off's extraction and fails where a
pin is over (runs/2026-12-24_clock_slew.rst).

## Status

Release 1.1 is commit 766bc27, and it is signed off at both levels. A clean
checkout of it gave SIGNOFF PASS at both levels in `make signoff` and in
`signoff run --release`, every own check passed, and `make handoff` built
the hand-off set (runs/2026-12-24_release_1.1.rst, which gives the checksums
of its GDS and netlists). Release 1.0 was commit 6b68c2a
(runs/2026-12-24_release_1.0.rst). The RTL was frozen at commit 1b7abc6 and
changed since for the review of the signed-off levels
(runs/2026-12-24_rtl_review.rst) and for simulation checks in the tap hold.
doc/release_notes.rst lists every change since the freeze with its reason.
Two points remain open for chip integration, as signoff/pending lists them. The chip must give the real
supply feed points, against which the static drop is computed again, and
the frame mark's definition must be agreed with the deinterleaver.
doc/integration.rst gives the views, outline, power, clocks, resets, scan
and port timing for placing the block on a chip.

## Speed grade with eight lanes

The same sources also build a faster speed grade with eight transition
lanes: 80 cycles per symbol, or 1.71 Msym/s at 137 MHz, against the
release's 144 cycles and 0.95 Msym/s. The lane count comes from the define
`MLSE_LANES`, which every file list and build gives and which has no
default. `make GRADE=lanes8 TARGET`, or `make lanes8-TARGET`, builds both
levels of the grade in build/lanes8, and the sign-off configurations
`mlse_branch_lanes8` and `mlse_top_lanes8` judge it. The contribution bus of
the partition grows to 128 bits, and the ports, clocks, modes, memories and
floorplan are otherwise those of the release (specification, section 10).

The grade has had its first full pass and is not released: the targets
table above is that of the four-lane release, and the grade's die areas are
not yet goals of its limits. On its first layouts both levels gave SIGNOFF
PASS and every own check passed (runs/2026-12-24_lanes8_first_pass.rst).
The following table gives its figures.

| Figure | Partition | Top | Run |
|---|---|---|---|
| Cells, synthesized | 19,752 (estimate 17,000) | 14,912 own (estimate 16,000) | `make lanes8-cell-count` |
| Cells placed, no fill | 25,327 | 24,199 own, 125,507 in all | `make lanes8-cell-count` |
| Die | 1,910.88 x 740.88 um, 1,415,733 um2 | 3,861.60 x 1,927.80 um, 7,444,392 um2 | grade's floorplan |
| Setup slack, placed / routed | +0.533 / +0.284 ns | +0.954 / +0.943 ns | flow reports, router's RC |
| Setup / hold slack, sign-off | +0.120 / +0.125 ns | +0.715 / +0.118 ns | sign-off |
| Flat timing, setup / hold | | clk +0.119 ns / +0.097 ns | `make lanes8-flat-timing` |
| Power, workload | 35.89 mW | 168.92 mW | sign-off |
| Edge-fed static drop | 0.09% | 0.77% | `make lanes8-edge-ir` |
| Mutants caught, all / control | 29 of 30 / 18 of 20 | 26 of 30 / 19 of 20 | runs/2026-12-24_lanes8_function.rst |
| Schedule margins | 9, 0, 1 and 16 cycles | depth-64 traceback 75 of 80 cycles | `make lanes8-margins` |

The grade's sky130 reference gives the same decision stream as its IHP
netlist (runs/2026-12-24_lanes8_sky130_reference.rst).

The four-lane release is unchanged by the grade. A clean `make signoff` of
commit ac36bf4 rebuilt its layouts byte for byte and gave SIGNOFF PASS at
both levels with every own check passing (the first-pass record, section 7).

## Building and testing

The checks of every landing run with

    bash .ci/test.sh

which runs the reference model's self-test, the lock, design, testbench and
mutant checks of the sign-off command at both grades, the eight-lane grade's
schedule margins, the partition's flow through
placement with its equivalence proof and floorplan check, and the early
constraint checks of both levels. `make signoff` rebuilds both levels from
a clean checkout to GDS and runs both whole sign-offs and the project's own
checks, and `make handoff` then writes the hand-off set under
build/handoff with a manifest and checksums. `make edge-ir`,
`make clock-report` and `make exceptions` give the edge-fed drop, the clock
trees and the endpoints of every timing exception. `make help` lists the
flow's targets.

Tools needed: the installed sign-off command `signoff` (its verdict
SIGNOFF PASS alone means signed off), and the synthesis, layout, simulation
and equivalence tools listed with their versions and steps in
tools/README.rst. OpenROAD and KLayout draw the pictures and merge the GDS.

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
| compare-select slice 1 gate | `u_acs.g_slice[1].u_gate.u_cell` | `sg13g2_slgcp_1` | `sky130_fd_sc_hd__sdlclkp_1` | 1 | 1 | 0 | 0 |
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
