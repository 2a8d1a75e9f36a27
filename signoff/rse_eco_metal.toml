# Sign-off of the ECO revision as a metal-only change: the base revision's configuration
# (signoff/rse.toml), with the ECO's design, bench runs, netlists and layout, and the
# frozen base. Everything below
# the FROZEN and GOAL sections is the same as in signoff/rse.toml and changes with it.
include = "signoff/rse.limits.toml"
design = "build/eco/design.json"

# The ECO's routed database and GDS; equiv proves the ECO netlist against the patched
# RTL's synthesis.
[files]
synth = "build/rse_eco/1_synth.v"
odb = "build/rse_eco/6_final.odb"
gds = "build/rse_eco/6_final.gds"

# FROZEN
# The metal-only ECO starts from the base revision's final database, fill and decap in
# place, and changes wires and vias on met1 to met4 alone. Ports, pins, their order and
# the outline hold, and so do the clock tree, every cell's master and place (placement)
# and the layers below the metal (base_layers). CONTROL[0]'s register is a spare flop
# that the base already holds on a core clock leaf, so the tree needs no exception.
# met5 and via4 carry the power grid alone and hold too.
[frozen]
start = "build/rse/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["met5", "via4"]

# GOAL
# At most 2% of the start's instances may move, fill and decap included. The metal-only
# change moves none (scripts/eco_report.py --metal-only fails on one).
[[goal]]
figure = "cells_moved"
max = 1927    # 2% of 96,364 instances (fill and decap included) of trial T28's 6_final.odb, rounded down

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The layout is made with the flow's copies of the SRAM LEFs, whose input pins state a
# gate area so that antenna repair protects them (flow/kit_views.py).
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/rse/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/rse/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# The SRAM views limit their address and mask inputs to a 0.04 ns transition, which no
# cell of the library meets at the slow corner. The SDC holds them to 0.75 ns.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views' 0.04 ns input transition limit is met by no sky130_fd_sc_hd driver; the SDC's 0.75 ns limit applies"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan; the RTL ties scan_out low"

# POWER
[power]
workload = "test=sustained"

# PORTS OUTSIDE THE LOCKED BUDGETS
# Shift mode keeps the functional budgets of the data ports.
[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan pins meet the test controller beside the port gap.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Clocks and resets, which have no port budget.
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "pclk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "presetn"
driver = "sky130_fd_sc_hd__buf_4"

# CROSSINGS
# Resets enter through two-stage synchronizers in the domain of the registers they clear.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_reg"]
modes = ["func"]
reason = "rst_n is asynchronous; both edges are synchronized to core_clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1_reg", "u_cfg_reset_sync.stage1_reg"]
modes = ["func"]
reason = "presetn is asynchronous; it is synchronized to apb_clk for the interface and to core_clk for the configuration clear"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2_reg"]
modes = ["func"]
reason = "the synchronized core reset is synchronized again to apb_clk, so that an access in flight is answered"

# Register access: a toggle handshake in each direction, with the request fields and the
# read data held stable from before the toggle until its acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_toggle_reg", "u_regs.ack_toggle_reg", "u_regs.clear_pending_reg"]
reason = "request and acknowledge toggles and the configuration-clear flag, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write_reg", "u_apb.req_wdata*", "u_apb.req_addr*"]
reason = "request fields are held from before the request toggle until its acknowledge; u_regs loads them when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata*"]
reason = "read data is held from before the acknowledge toggle until the next request; u_apb loads it when the synchronized toggle changes"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word addressed; the interface specification ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[27]"]
reason = "no register field uses write data bit 27 (SEED leaves it between D2_MAX and the threshold)"
