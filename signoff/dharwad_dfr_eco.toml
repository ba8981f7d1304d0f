# Release 1.5: the RTL of rtl/ with the patches of eco/, built by the flow on the footprint of release 1.0.
# make footprint builds that routed DEF from the release's commit.

include = "signoff/dharwad_dfr.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/dharwad_dfr.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

[frozen]
start = "build/footprint/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a respin keeps the block's outline and pins, so that chip integration only swaps the views"

# Committed hand-off views of release 1.5, held to the ones that make eco-views rebuilds from the layout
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
from = ["u_elastic.write_gray", "u_elastic.read_gray", "u_elastic.request", "u_elastic.acknowledge", "u_elastic.read_now", "u_apb_regs.config_toggle", "u_apb_regs.u_*_count.count_gray", "u_apb_regs.state_ring", "u_rate_sync.second_stage", "u_reset_buffer_rx.u_second", "u_reset_buffer_fec.u_second"]
reason = "Gray pointers and event counts, the lock state in a Johnson code, handshake toggles, status bits and the release of each side's buffer reset, each into a two-stage dfr_sync; each of these changes at most one bit between two captures"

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
scheme = "reset"
from = ["u_reset_rx.u_second"]
to = ["u_reset_status.*"]
reason = "the clk_rx domain's reset reaches the pclk domain only through the stages of a dfr_reset_sync, whose output shows STATUS.STATE as hunt from its assertion and clears the state's synchronizer; the state's Johnson code is cleared one clk_rx cycle into the reset, later than this assertion, which the one-period bound on rst_rx_n covers"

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
