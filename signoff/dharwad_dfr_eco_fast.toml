# Release 1.4 at the faster speed grade of mode A: the same ECO netlist, DEF and GDS as
# signoff/dharwad_dfr_eco.toml, judged against the faster grade's limits. Its design description, generated
# from eco/design.json by make design-grades, gives clk_a and clk_fec the faster periods.

include = "signoff/dharwad_dfr_fast.limits.toml"
design = "eco/design_fast.json"
patience = 3

[files]
synth = "build/eco/synth/dharwad_dfr.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# The ECO starts from the routed 1.3.1 block that make builds at the faster grade, and keeps its ports, pins,
# outline, clock trees and placement
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # The flop added by the patch, which joins the pclk tree at the leaf net of the register beside it
  "u_apb_regs.started$_SDFF_PP0_",
  # Gates of the replaced cones that drive nothing once the new cones are in, as make eco lists them in
  # build/eco/layout/reports/eco_patch.txt
  "_33413_", "_33942_", "_34977_", "_34989_", "_34998_", "_55513_", "_34976_", "_34988_", "_34997_",
  "_55415_", "_55511_", "_55512_", "_34967_", "_34975_", "_34983_", "_34987_", "_34993_", "_34994_",
  "_34995_", "_34996_", "_34896_", "_34961_", "_34970_", "_34971_", "_34974_", "_34978_", "_34982_",
  "_34984_", "_34985_", "_34986_", "_34990_", "_34992_", "_34960_", "_34981_", "_34991_", "_34911_",
  "_34927_", "_34959_", "_34980_", "_34942_", "_34958_"
]
reason = "release 1.4 takes back-to-back APB accesses by a functional ECO on the routed 1.3.1 block"

# The ECO's own bounds, from the size of the patch (run E-3): 83 gates and one flop in the new cones of the
# nine changed endpoints, with up to 10 more for hold cells on the new paths; the 41 gates of the old cones;
# no start cell moved or resized; and the 184 nets whose pins changed, with the 131 neighbouring nets whose
# wires the router moved to make room for them (315 in all), and some margin.
[[goal]]
figure = "cells_added"
max = 95

[[goal]]
figure = "cells_removed"
max = 45

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 360

# Committed hand-off views of release 1.4, held to the ones that make eco-views rebuilds from the ECO layout
[[rebuilt]]
committed = "views/dharwad_dfr.lef"
built = "build/eco/views/dharwad_dfr.lef"

[[rebuilt]]
committed = "views/dharwad_dfr_fast_*.lib"
built = "build/eco/views/dharwad_dfr_fast_*.lib"

# The same constraint files as the standard grade, with the grade as a variable
[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]
vars = { DFR_GRADE = "fast" }

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]
vars = { DFR_GRADE = "fast" }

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
reason = "configuration held for two pclk cycles after the toggle, since back-to-back writes end three edges apart, and loaded through clock gates enabled from the synchronized toggle at the fourth receiver edge at the latest, at most 6.9 ns after the toggle across a rate switch (make handover); presetn reloads it no sooner than the next pclk edge, 10 ns after the toggle, provided rate_sel is held 20 ns after a change, no clk_fec period exceeds 7 ns and presetn is asserted from a pclk register, as the interface states (design review, HO-01 to HO-03)"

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
