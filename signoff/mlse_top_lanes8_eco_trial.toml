# ============================================================================
# mlse_top_lanes8_eco_trial.toml
# Sign-off of the eight-lane top's trial metal-only change
# ============================================================================

include = "signoff/mlse_top_lanes8.limits.toml"
design  = "designs/mlse_top_lanes8.json"

[files]
synth = "build/lanes8/mlse_top/synth/netlist.v"
def   = "build/lanes8/eco/trial_top_lanes8/mlse_top/final.def"
gds   = "build/lanes8/eco/trial_top_lanes8/mlse_top/final.gds"

# Kit's density rules, on the filled layout
# The kit's extra rules are left out at the top, as a release run leaves
# them out over 10,000 cells. On the filled four-lane top they had not
# finished after an hour, when the run ran out of memory beside another.
# The partitions' runs keep them.
[decks]
density     = true
extra_rules = false

# The change rewires spares and must leave every cell, fill cell, port and
# pin of the routed level where it was. Logic is left out, because it
# takes a register cloned on a spare flip-flop for a register whose logic
# changed. The proof of the variant against the RTL (make mlse_top-eco-eq
# GRADE=lanes8) and the equiv check stand in for it.
[frozen]
start  = "build/lanes8/mlse_top/final/final.def"
keep   = ["base_layers", "outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
reason = "a metal-only change on spare cells: only wires and vias may differ"

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Hardened partition
[[macro]]
name = "mlse_branch"
lef  = "build/lanes8/mlse_branch/views/mlse_branch.lef"
gds  = "build/lanes8/mlse_branch/final/final.gds"
lib  = { slow = "build/lanes8/mlse_branch/views/mlse_branch_slow.lib", typical = "build/lanes8/mlse_branch/views/mlse_branch_typ.lib", fast = "build/lanes8/mlse_branch/views/mlse_branch_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mlse_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mlse_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mlse_top.capture.sdc"]

# Scan capture at the shift rate (specification, section 5.2). The locked
# limits give no clock for this mode, so its bars stand here, the same as
# the shift clock's.
[[timing.clock]]
name           = "*"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Fabric reset, released synchronously to hclk by the fabric
[[timing.port]]
name     = "hresetn"
input_ns = [0.0, 5.0]

# Scan ports in functional mode, 30% of the chain's clock
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Shift mode keeps the functional budgets of the interfaces
[[timing.port]]
name     = "smp_*"
modes    = ["shift"]
input_ns = [0.0, 7.3]

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
input_ns  = [0.0, 4.75]
output_ns = [0.0, 4.75]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Capture mode keeps the same budgets
[[timing.port]]
name     = "smp_*"
modes    = ["capture"]
input_ns = [0.0, 7.3]

[[timing.port]]
name      = "dec_*"
modes     = ["capture"]
input_ns  = [0.0, 4.75]
output_ns = [0.0, 4.75]

[[timing.port]]
name      = "ahb_*"
modes     = ["capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_*"
modes     = ["capture"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_buffer.written_gray", "u_sample_buffer.read_gray", "u_sample_buffer.overflow_toggle", "u_config_cdc.request", "u_config_cdc.acknowledge", "hresetn"]
reason = "Gray pointers of the sample buffer and toggles of the register handshake and overflow event, each through a three-stage synchronizer; the fabric reset, synchronous to hclk, enters the core through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "fe_rst_n"]
reason = "each asynchronous reset reaches a foreign domain only through a two-stage synchronizer there, and its own domain through its reset synchronizer"

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["rst_n", "fe_rst_n"]
reason = "in capture test_mode takes each asynchronous reset past its synchronizer to every clear pin of its own domain; the tester changes a reset only with the clocks stopped or between capture pulses, and the capture constraints bound its paths by one shift period (specification, 5.2 and 5.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.run", "u_ahb_regs.load", "u_ahb_regs.step", "u_ahb_regs.depth", "u_ahb_regs.rel_shift", "u_ahb_regs.g_seed[*].word", "u_config_cdc.load_permit"]
to     = ["u_config_cdc.cfg_core"]
reason = "the register set is held stable while a transfer is pending and is copied when the synchronized request toggle changes"

# Structure
[[allow]]
what   = "constant_output"
names  = ["ahb_resp"]
reason = "the slave always answers OKAY"

[[allow]]
what   = "unread_input"
names  = ["ahb_addr[0]", "ahb_addr[1]", "ahb_size", "ahb_trans[0]"]
reason = "every transfer is taken as a word transfer, and HTRANS[1] alone tells an active transfer"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

# Directed runs for the design review cases
[[extra_bench]]
top      = "mlse_review_tb"
files    = ["tb/mlse_tb_pkg.sv", "tb/mlse_tb_clocks.sv", "tb/mlse_tb_fabric.sv", "tb/mlse_review_tb.sv"]
defines  = ["MLSE_LANES=8"]
plusargs = ["+test=step_carry", "+test=fe_reset", "+test=fabric_reset"]

# Register set against starts and core resets
[[extra_bench]]
top      = "mlse_regset_tb"
files    = ["tb/mlse_tb_pkg.sv", "tb/mlse_tb_clocks.sv", "tb/mlse_tb_fabric.sv", "tb/mlse_regset_tb.sv"]
defines  = ["MLSE_LANES=8"]
plusargs = ["+test=seed_set", "+test=restart", "+test=reset_writes", "+test=port_reset"]
