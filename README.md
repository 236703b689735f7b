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

The detector comes in two speed grades, built from the same sources and
flow. They differ in the transition lanes of each partition, and so in the
symbol period, the cell count and the outline. Ports, port timing, clocks,
modes, resets, memories and pin edges are the same in both. The following
table gives the two grades.

| Grade | Lanes | Symbol period | Symbol rate at 137 MHz | Die, partition | Die, top | Build |
|---|---|---|---|---|---|---|
| `lanes4` | 4 | 144 cycles | 0.95 Msym/s | 1,879.68 x 729.54 um | 3,799.20 x 1,893.78 um | `make TARGET`, in build/ |
| `lanes8` | 8 | 80 cycles | 1.71 Msym/s | 1,932.48 x 744.66 um | 3,904.80 x 1,931.58 um | `make lanes8-TARGET`, in build/lanes8/ |

![Top level of the eight-lane grade, routed](runs/mlse_top_lanes8_final.png)

The specification, the description of the ports and registers, the
integration notes and the findings of the plan's review are in doc/. The
tools and the step each one runs are listed in tools/README.rst.

## Targets and results

This is release 1.8. Its top RTL takes a start's DEPTH and seed words
from one register set, starts a new run from the first waiting word when
RUN and LOAD are written together, and neither holds set writes nor reads
BUSY 1 while the core is in reset (Run record: register set against
starts and resets). Both tops were laid out again from the new RTL by the
same flow; the partitions' RTL is unchanged and their layouts are those of
release 1.7 byte for byte. Every level has its own metal fill, and the
kit's fill procedure draws only Activ and GatPoly, so every density rule
of the kit is met. A metal-only change keeps the base fill, refills only
beside its wires with the same fill, and is refused if it cuts or reorders
a scan chain. The outlines, pins and pin order are those of release 1.3.
The following table gives each target of the requirements against the
measured figure of each grade, with the run that made it. "Sign-off" is
the sign-off command's whole run of that level and grade, and the own
checks are those that `make signoff` runs on the same layouts. The figures
of this table are those of the working build's whole runs and own checks
on the layouts of release 1.8 (build/signoff/LEVEL and
build/lanes8/signoff/LEVEL, `make -k own-checks`, `make clock-report`),
recorded in Run record: register set against starts and resets. The
release record gives those of the clean build. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and extracted parasitics unless the
row says otherwise.

| Target | Requirement | Four lanes | Eight lanes | Run |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 31 groups passed, drc with density and the kit's extra rules among them | SIGNOFF PASS, 31 groups passed, the same | sign-off, whole run (build/signoff/mlse_branch; release record) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 groups passed and the record written, lvs taking the partition from its passing run and levels passed | SIGNOFF PASS, the same | sign-off, whole run with `--record` (build/signoff/mlse_top; release record) |
| Own checks of `make signoff` | every one passes | all passed | all passed | `make -k own-checks` |
| Symbol period | 64 x 8 / lanes + 16 cycles | 144 cycles (0.95 Msym/s) | 80 cycles (1.71 Msym/s) | testbench `workload` |
| Core clock | 7.30 ns, setup met | partition +0.744 ns, top +0.616 ns | partition +0.725 ns, top +0.634 ns | sign-off `slack`; `make flat-timing-extracted` passed |
| Front-end and fabric clocks | 16.276 ns and 10.0 ns | met at sign-off's timing group | met at sign-off's timing group | sign-off `slack`; `make flat-timing-extracted` |
| Hold, fast corner | met with 50 ps uncertainty | partition +0.072 ns, top +0.056 ns | partition +0.075 ns, top +0.069 ns | sign-off `slack` |
| Port budgets | samples 7.3 ns, decisions 4.75 ns, AHB-Lite 5.0 ns | met in all three modes at every corner | met in all three modes at every corner | sign-off `sdc`, `slack` |
| Modes | func, shift at 25 MHz, capture at 25 MHz | all three met; capture setup, slow, +13.860 ns (partition), +23.499 ns (top) | all three met; capture setup +13.786 ns (partition), +23.955 ns (top) | sign-off `slack` |
| Scan | full scan, chains of at most 500 | partition 8 chains of 465 or 466; top 14 of 340 or 341 (clk), 153 (fe_clk), 434 (hclk); spare flip-flops on the chains | partition 8 chains of 489; top 14 of 368 or 369 (clk), 153 (fe_clk), 436 (hclk) | `make scan-shift-branch scan-shift-top SCAN_STAGE=final` |
| Utilization per partition | 52% | 53.0% routed | 53.0% routed | `make mlse_branch-check-routed` |
| Outline and pins | at most the locked die area; as released in 1.3 | 1,371,302 um2 of 1,380,000 (partition), 7,194,849 um2 of 7,260,000 (top); outline, pins and pin order as in 1.3 | 1,439,041 um2 of 1,444,000 (partition), 7,542,434 um2 of 7,593,000 (top); as in 1.3 | sign-off `goals`, `frozen` |
| Port and first clock buffers | a buffer at every input that reaches resets, scan enable or far loads, and at every clock port | partition 44 far inputs at the pin, 1 first clock buffer; top 63 and 3; reset and scan enable inputs drive their planned trees from a pin buffer | partition 57 and 1; top 60 and 3 | `reports/pin_buffers.txt`; `make cell-count` |
| Spare cells and metal-only changes | ECO scripts; spare cells for late fixes | 24 clusters per partition, 18 in the top, flip-flops on a reset leaf and a chain; trial changes on the filled layouts of release 1.7 routed with no marker, chains kept, metal fill reworked only beside the change, base layers equal, proved equal to the RTL, frozen, drc with density, lvs, equiv and timing of their trial configurations passed at all four levels (runs/2026-12-26_metal_fill.rst); the partitions are those layouts, the tops' trials name release 1.7's top netlist and run at c8647d6 only | 27 clusters per partition, 20 in the top; the same | `make spare-check`; `make LEVEL-eco-change`, `LEVEL-eco-base-compare`, `LEVEL-eco-eq` with ECO=eco/trial_LEVEL.eco; trial configurations' `frozen`, `equiv`, `lvs` |
| Channels between partitions | at most 30 um | 30 um | 30 um | `make mlse_top-check` |
| Routing layers | signals Metal1 to Metal5; grids TopMetal1 (partition), TopMetal2 (top) | as required | as required | sign-off `routing` |
| Static IR drop | 1.5% per level, 3% in all | every top strap fed: partition 0.09%, top 0.11%; edge-fed (release 1.5) 0.07% and 0.54% | every top strap fed: partition 0.08%, top 0.12%; edge-fed (release 1.5) 0.10% and 0.68% | sign-off `ir` of the release's clean build; `make edge-ir` of release 1.5 |
| Power, workload | none set | partition 19.75 mW, top 96.25 mW with four partitions | partition 36.47 mW, top 172.62 mW with four partitions | sign-off `power` |
| Cells | about 84,000 placed: 17,000 per partition, 16,000 of the top's own | synthesized 83,272 (partition 17,524, top's own 13,176); placed without fill or diodes 108,237, of them 2,166 spare cells | synthesized 93,892 (partition 19,752, top's own 14,884); placed without fill or diodes 121,532, of them 2,432 spare cells | `make cell-count` |
| Testbench | every run passes; coverage 90%; mutants 26 of 30 and 14 of 20 | lines 100%, branches 100%; mutants 26 of 30 and 18 of 20 (top), 29 of 30 and 16 of 20 (partition); the register set bench passes, and fails on release 1.7's RTL; its run `port_reset` fails on a lost reset of `dec_valid` (d29fa72) | lines 100%, branches 100%; mutants 26 of 30 and 19 of 20 (top), 29 of 30 and 18 of 20 (partition); `port_reset` fails on that fault as at four lanes | sign-off `bench`, `coverage`, `mutants` |
| Four-state after reset | no unknown control output | none, on the RTL and the routed netlists | none, on the RTL and the routed netlists | `make xcheck-rtl xcheck-netlist` |
| Routed netlists against the RTL | proved equal | both levels proved | both levels proved | `make LEVEL-eq-final` |
| sky130 reference | same decision stream as IHP | identical in the 11 runs that give decisions | identical in the 11 runs that give decisions | `make stream-compare` |
| Memory and clock-cell map | every instance matched | 213 IHP and 216 sky130 instances | 212 IHP and 215 sky130 instances | `make remap-check` |
| Clock-path slew | 0.25 ns at every clock-path pin (specification, section 5.6) | worst 0.184 ns (top, slow corner), 0.154 ns (partition) | worst 0.183 ns (top), 0.161 ns (partition) | `make clock-slew` |
| Views against flat timing | within 10 ps | passed on all 32 paths across the partitions | passed on all 32 paths | `make views-top` |
| Reset nets named by the layout tool's crosstalk estimate | none set; named nets are cured or explained | none left at any stage of release 1.8's layouts (release 1.4: 1 in the partition, 7 at the top) | none left at any stage (release 1.4: 1 and 3) | `make crosstalk-table` (the layout tool's estimate; sign-off has no crosstalk analysis) |
| DRC, LVS, antennas | clean, no waiver | partition: 0 markers with the kit's main and extra rules and density; top: main rules and density (extra rules left out, as in a release run); LVS clean at both levels, the top taking the partition as clean from its passing run | drc the same; lvs in the release record | sign-off `drc` (build/signoff/t_drc_LEVEL), `lvs`, `antenna` |
| Density | the kit's density rules after fill | every global minimum and maximum met, no 800 um window flagged: Metal1 37.8% (partition), 37.9% (top); Metal2 to Metal5 38.7 to 48.9%; TopMetal2 34.9% and 42.1%; Activ 35.8% | the same; Metal1 37.5% and 37.8%, Metal2 to Metal5 38.5 to 48.7%, TopMetal2 34.4% and 41.3% | sign-off `drc` with density; `make density-table` |
| Timing with fill | slack met with fill | grounded fill costs at most 0.170 ns (partition, 0.704 to 0.534 ns) and 0.190 ns (flat top, 0.623 to 0.433 ns); every slack met | at most 0.158 ns (partition, 0.701 to 0.543 ns) and 0.158 ns (flat top, 0.681 to 0.523 ns); every slack met | `make fill-timing` (sign-off's own timing is without fill) |
| Reset trees | planned, no repair repeaters | partition rst_n 8 to 9 stages, top core reset 10 to 14, hresetn 8 | partition 8 to 9, top 10 to 14, hresetn 8 | `make tree-depth`; `make reset-table` |

The clock trees are measured by sign-off's extraction at the slow corner,
each counting the clock port's first buffer (`make clock-report` on the
timing group's parasitics of the working build's whole runs). The core
clock reaches the four-lane top's own registers at a mean of 2.444 ns with
0.215 ns of skew, and the eight-lane top's at 2.767 ns with 0.202 ns. The
four-lane partitions' registers now sit at the top's mean (2.445 ns;
release 1.7: 0.130 ns ahead), and the top has 336 hold buffers (release
1.7: 397). The eight-lane partitions' registers sit 0.125 ns ahead of the
top's (2.642 ns; release 1.7: 0.036 ns behind), which the top pays for in
hold buffers (931). `make clock-report` gives the insertion delay of every
memory branch and register group.

## Status

Release 1.8 is commit 79b55fa (runs/2026-12-26_release_1.8.rst, the
record of its clean build with `make signoff`, the release runs and
`make handoff`, with the checksums of both grades' GDS and netlists). It is
signed off: a clean checkout gave SIGNOFF PASS at all four levels in
`make signoff`, which exited 0 with every own check passing at both grades,
and SIGNOFF PASS in all four `signoff run --release`. Release 1.7 was
commit c8647d6 (runs/2026-12-26_release_1.7.rst), signed off at all four
levels; its register set broke three rules of Ports, Registers and Rules,
which release 1.8 repairs. Release 1.6 was commit 00c3067, not signed off
for the kit's density minima, and release 1.5 was commit 4b731c8. The
top's drc leaves out the kit's extra rules, as a release run does at this
size, because they had not finished after an hour on the filled top of
release 1.6; the partitions' drc keeps them, and the metal fill holds its
pieces to their width and space. doc/release_notes.rst lists every change
with its reason and effect.

After the release, the register set bench gained the run `port_reset`
(d29fa72), which applies `rst_n` while a decision stands at the port and
fails on a lost reset of `dec_valid`; no RTL or layout changed. A clean
build of 25fbce6 gave SIGNOFF PASS at all four levels in `make signoff`,
with the GDS and netlists of release 1.8 byte for byte (Run record:
decision port through a core reset).

Every level carries spare cells in clusters of 15, fixed (specification,
section 11). Gate inputs are tied in their cluster, and each spare
flip-flop hangs on a leaf of its domain's reset tree and sits on a scan
chain of its clock, so a fix's register has its reset and is scanned
without new wires beyond its cluster. Each hand-off set lists them
(`LEVEL.spares.csv`). `make LEVEL-eco-change ECO=FILE` wires a change file
of connections into the spares of a routed level with an incremental route
of the touched nets alone, refuses any change of a cell, and refuses a
change that cuts, shortens, lengthens or reorders a scan chain or moves a
scan enable pin off its tree unless the file declares the new chain. It
keeps the base fill and refills only beside the change's wires, and
`make LEVEL-eco-base-compare` shows every base layer unchanged
(doc/integration.rst, section 10). The trial changes eco/trial_LEVEL.eco
of both levels of both grades ran on the layouts of release 1.7 (Run
record: own metal fill and density). The partitions' trials apply to
release 1.8, whose partitions are those layouts; the tops' trials name
release 1.7's top netlists, run at c8647d6 only and are kept outside the
build and CI.

CI misses its time: `.ci/run` took 23 min 27 s (1,407 s) at d29fa72 on a
machine of 15 cores, against about 20 minutes, since it runs the four-lane
partition's mutants (about 1.5 minutes) and the register set bench in the
tops' coverage and mutant runs; at 3b40b73 it took 24 min 34 s, and before
both 20 min 56 s (signoff/pending, `ci-time`).

Two points remain open for chip integration in both grades, as
signoff/pending lists them. The chip must give the real
supply feed points, against which the static drop is computed again, and
the frame mark's definition must be agreed with the deinterleaver. The
release notes list the other open points, among them the eight-lane
partitions' clock arriving 0.125 ns ahead of the top's registers (931 hold
buffers), the tops' trial changes, which run only on release 1.7's tops
(c8647d6), the four-lane partition's skew, and the surviving mutants,
which are argued equivalent and not proved. Sign-off's own timing is without fill, and
`make fill-timing` measures the fill's effect (specification, section
5.10). doc/integration.rst gives the views, outline, fill, power, clocks,
resets, scan, port timing and spare cells of both grades for placing the
block on a chip, and how a chip selects a grade.

## Building and testing

The checks of every landing run with

    bash .ci/test.sh

which runs the reference model's self-test, the lock, design, testbench and
mutant checks of the sign-off command at both levels of both grades (each
grade's top and partition side by side), the eight-lane grade's
schedule margins, the partition's flow through placement with its
equivalence proof and floorplan check, and the early constraint checks of
both levels. `make signoff` rebuilds all four levels from a clean checkout
to GDS, runs the whole sign-off of each level of each grade and every own
check of both grades, among them the equivalence proofs of the routed
netlists, and fails if any fails. `make handoff` then writes
one hand-off set per grade, build/handoff/lanes4 and build/handoff/lanes8,
each with a manifest and checksums. `GRADE=lanes4` or `GRADE=lanes8` keeps
either target to one grade. `make edge-ir`, `make clock-report` and
`make exceptions` give the edge-fed drop, the clock trees and the endpoints
of every timing exception. `make correlate` compares the flow's timing of
each routed level with its whole sign-off run by path group, and
`make recovery-table RECOVERY_BEFORE=DIR` sets both grades' cells and
sign-off figures against another build. `make spare-check` lists and checks
the spare cells, `make tree-depth` gives the stages of the reset and scan
enable trees, `make crosstalk-table` the reset nets that the layout tool's
crosstalk estimate names in each stage, and `make LEVEL-eco-change ECO=FILE` with
`make LEVEL-eco-eq ECO=FILE` applies a metal-only change to a routed level
and proves it. `make density-table` and `make lanes-check` give the
densities before and after fill and check the TopMetal2 lanes, and
`make fill-timing` gives the timing with fill. `make help` lists the flow's targets.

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
