# Release 1.1: the functional ECO on the routed block of release 1.0
include = "signoff/dharwad_dfr.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/dharwad_dfr.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# The ECO starts from the routed 1.0 block and keeps its ports, pins, outline, clock trees and placement
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # Flops added by the patch, which join the clk_rx tree at the leaf net of a register beside them
  "u_apb_regs.rx_lock_changed$_SDFF_PP0_", "u_lock.lock_update$_SDFF_PP0_",
  # Gates of the five replaced cones that drive nothing once the new cones are in, as make eco lists them
  # in build/eco/layout/reports/eco_patch.txt
  "_34088_", "_34792_", "_34808_", "_55236_", "_34773_", "_34791_", "_34807_", "_55232_", "_55234_", "_55235_",
  "_34695_", "_34772_", "_34778_", "_34785_", "_34789_", "_34801_", "_34803_", "_34804_", "_34805_", "_34806_",
  "_55098_", "_55107_", "_55121_", "_55139_", "_55157_", "_55158_", "_55176_", "_55194_", "_55231_", "_55233_",
  "_34771_", "_34796_", "_34800_", "_55089_", "_55091_", "_55100_", "_55120_", "_55130_", "_55136_", "_55148_",
  "_55152_", "_55156_", "_55167_", "_55169_", "_55171_", "_55173_", "_55185_", "_55191_", "_55203_", "_55212_",
  "_55230_", "_34799_", "_55080_", "_55082_", "_55084_", "_55088_", "_55113_", "_55115_", "_55123_", "_55127_",
  "_55128_", "_55129_", "_55143_", "_55145_", "_55147_", "_55160_", "_55162_", "_55164_", "_55166_", "_55180_",
  "_55182_", "_55184_", "_55202_", "_55205_", "_55221_", "rebuffer2", "_55073_", "_55075_", "_55077_",
  "_55079_"
]
reason = "release 1.1 changes the lock register handling by a functional ECO on the routed 1.0 block"

# The ECO's own bounds, from the size of the patch: 136 gates and 2 flops in the new cones of five changed
# endpoints and two new flops, with 10 more for hold cells on the new paths; the 80 gates of the five old
# cones; no old cell moved or resized; and the nets of the 547 pins of the new cells, with the old nets that
# lost a load, as the nets routed again.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 90

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# Committed hand-off views, held to the ones that make eco-views rebuilds from the ECO layout
[[rebuilt]]
committed = "views/dharwad_dfr.lef"
built = "build/eco/views/dharwad_dfr.lef"

[[rebuilt]]
committed = "views/dharwad_dfr_*.lib"
built = "build/eco/views/dharwad_dfr_*.lib"

[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_gray", "u_elastic.read_gray", "u_elastic.request", "u_elastic.acknowledge", "u_elastic.read_now", "u_apb_regs.config_toggle", "u_apb_regs.u_*_count.count_gray", "u_lock.state", "u_rate_sync.second_stage"]
reason = "Gray pointers and event counts, handshake toggles and status bits, each into a two-stage dfr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
to = ["u_rate_sync.first_stage"]
reason = "the clk_rx domain takes the rate select through its own dfr_sync"

[[crossing]]
scheme = "reset"
from = ["rst_rx_n", "rst_fec_n", "presetn"]
reason = "each domain reset clears only the stages of dfr_reset_sync and is released through them"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.g_mode[*].*", "u_apb_regs.start"]
to = ["u_apb_regs.shadow", "u_apb_regs.rx_config_changed", "u_apb_regs.rx_lock_changed", "u_apb_regs.fec_start"]
reason = "configuration held for two pclk cycles after the toggle and loaded through clock gates enabled from the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["rate_sel", "u_clock_switch.active_a", "u_clock_switch.active_b"]
to = ["u_clock_switch.request_a", "u_clock_switch.request_b", "u_clock_switch.active_a", "u_clock_switch.active_b"]
reason = "glitch-free clock switch handshake: each side samples rate_sel and the other side's flag that covers every stage of its request, and dfr_sync resynchronizes the request before the gate; the clock switch unit bench checks that no phase of clk_rx is shorter than half a clk_a period"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, open on the low phase of the launching clock"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are word-aligned, so address bits 1 and 0 are ignored, and the block grants every protection type, as the interface states"
