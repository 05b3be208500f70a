include = ["signoff/cliffrose_acm_deep.limits.toml", "signoff/cliffrose_acm_deep.sources.toml"]
design = "design_deep.json"
patience = 4

# Signed off on the closure round's layout (flow variant deep_closure). Its
# parasitics are first extracted from the deep variant with -D variant=deep.
[vars]
variant = "deep_closure"

[files]
synth = "build/flow/results/ihp-sg13g2/cliffrose_acm/deep/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cliffrose_acm/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cliffrose_acm/$variant/6_final.gds"

# The 120 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design; the RTL only declares the ports"

# Shift mode port budgets, the project's own. Functional ports keep their
# functional figures; scan ports get 40% of the 40 ns shift cycle each way.
[[timing.port]]
name = ["eb*"]
modes = ["shift"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["mw*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["m_axis_*", "cfg_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Supply feed for the static drop
# As for revision A, the drop budget assumes a chip-top TopMetal2 grid of about
# 150 um pitch over the block's TopMetal1 straps. The sources stand for its
# crossings: every other strap of each net (151.2 um apart), every 151.2 um
# along it from 75.6 um above the die's lower edge, 240 a net on this die.
# They are the second include, which make deep-sources writes from the
# floorplan's grid and compares with the committed copy.

# Clock-domain crossings
# Pointers and event counts cross Gray-coded, one bit changing per step; the
# handshakes' request and acknowledge are single toggles.
[[crossing]]
scheme = "synchroniser"
from = ["u_mw0_ingress.accepted_gray", "u_mw0_ingress.dropped_gray", "u_mw0_ingress.freed_gray", "u_mw0_ingress.malformed_gray", "u_mw0_ingress.pop_gray", "u_mw0_ingress.queue_write_gray", "u_mw1_ingress.accepted_gray", "u_mw1_ingress.dropped_gray", "u_mw1_ingress.freed_gray", "u_mw1_ingress.malformed_gray", "u_mw1_ingress.pop_gray", "u_mw1_ingress.queue_write_gray", "u_mw_link.u_command.acknowledge", "u_mw_link.u_command.send_request", "u_mw_link.u_report.acknowledge", "u_mw_link.u_report.send_request"]
reason = "Gray-coded pointers and event counts, and toggle request and acknowledge of the two handshakes, each into a two-flop synchronizer"

# Held data of the handshakes, sampled only after the request toggle has
# passed the synchronizer, and stable from before the toggle until the
# acknowledge returns.
[[crossing]]
scheme = "qualified"
from = ["u_mw_link.report_held"]
to = ["u_mw_link.u_report.receive_data"]
reason = "microwave report held in clk_mw until acknowledged; the core side loads it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_mode_controller.active_epoch", "u_mode_controller.row_fields"]
to = ["u_mw_link.u_command.receive_data"]
reason = "microwave command fields held in clk_core from before the request toggle until the acknowledge; the microwave side loads them on the synchronized toggle"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.meta", "u_core_reset.released", "u_mw_core_reset.meta", "u_mw_core_reset.released"]
reason = "the core reset pin, asserted asynchronously, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_mw_n"]
to = ["u_mw_reset.meta"]
reason = "the microwave reset pin, asserted and released through its synchronizer on clk_mw, whose output the microwave flops take as a synchronous clear"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_mw_reset.released"]
reason = "the synchronized microwave reset reaches the core domain only as data of a two-flop synchronizer (status)"

# Scan ports in functional mode, the project's own: they carry nothing there,
# and 40% of the capture clock's period keeps their paths short.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

# Late pops on mw1
[[extra_bench]]
top = "acm_late_pop_tb"
files = ["tb/acm_reference_model.sv", "tests/late_pop/acm_late_pop_tb.sv"]
