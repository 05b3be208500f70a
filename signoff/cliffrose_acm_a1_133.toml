include = "signoff/cliffrose_acm_133.limits.toml"
design = "design_a1_133.json"
patience = 4

# The 133.3 MHz grade of revision A1, signed off on the same database as its
# 120 MHz grade (signoff/cliffrose_acm_a1.toml), with clk_core at 7.5 ns in its
# design file and its functional mode. Revision A1 is a metal-only change on
# revision A's closing database (flow variant 'a1'), proved against the
# patched RTL's own synthesis.
[files]
synth = "build/flow/results/ihp-sg13g2/cliffrose_acm/a1_synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cliffrose_acm/a1/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cliffrose_acm/a1/6_final.gds"

# Only wires and vias on the signal layers change. The start is revision A's
# closing database, the one signed off at both grades. Sign-off holds the
# layers listed here unchanged, so they are the power grid's layers above the
# signal metals, and Metal1 to Metal5 with Via1 to Via4 are left free.
[frozen]
start = "build/flow/results/ihp-sg13g2/cliffrose_acm/closure/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision A1 adds the fast_fade status bit and version 0x02 in metal alone, on spare cells and version cells of the base"

# The 133.3 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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

# Supply feed for the static drop. The block's own budget is counted from the
# crossings of its TopMetal1 straps with a chip-top TopMetal2 grid, which the
# integration notes assume at about 150 um pitch. We put a source on every
# other strap of each net (151.2 um apart) every 151.2 um along it, from the
# strap centres that flow/pdn.tcl gives (VDD at 29.32 um, VSS at 25.12 um, then
# every 75.6 um).
[power]
sources.VDD = [
    ["TopMetal1", 29.32, 75.60], ["TopMetal1", 180.52, 75.60], ["TopMetal1", 331.72, 75.60], ["TopMetal1", 482.92, 75.60], ["TopMetal1", 634.12, 75.60], ["TopMetal1", 785.32, 75.60], ["TopMetal1", 936.52, 75.60], ["TopMetal1", 1087.72, 75.60], ["TopMetal1", 1238.92, 75.60], ["TopMetal1", 1390.12, 75.60], ["TopMetal1", 1541.32, 75.60], ["TopMetal1", 1692.52, 75.60], ["TopMetal1", 1843.72, 75.60], ["TopMetal1", 1994.92, 75.60], ["TopMetal1", 2146.12, 75.60], ["TopMetal1", 2297.32, 75.60],
    ["TopMetal1", 29.32, 226.80], ["TopMetal1", 180.52, 226.80], ["TopMetal1", 331.72, 226.80], ["TopMetal1", 482.92, 226.80], ["TopMetal1", 634.12, 226.80], ["TopMetal1", 785.32, 226.80], ["TopMetal1", 936.52, 226.80], ["TopMetal1", 1087.72, 226.80], ["TopMetal1", 1238.92, 226.80], ["TopMetal1", 1390.12, 226.80], ["TopMetal1", 1541.32, 226.80], ["TopMetal1", 1692.52, 226.80], ["TopMetal1", 1843.72, 226.80], ["TopMetal1", 1994.92, 226.80], ["TopMetal1", 2146.12, 226.80], ["TopMetal1", 2297.32, 226.80],
    ["TopMetal1", 29.32, 378.00], ["TopMetal1", 180.52, 378.00], ["TopMetal1", 331.72, 378.00], ["TopMetal1", 482.92, 378.00], ["TopMetal1", 634.12, 378.00], ["TopMetal1", 785.32, 378.00], ["TopMetal1", 936.52, 378.00], ["TopMetal1", 1087.72, 378.00], ["TopMetal1", 1238.92, 378.00], ["TopMetal1", 1390.12, 378.00], ["TopMetal1", 1541.32, 378.00], ["TopMetal1", 1692.52, 378.00], ["TopMetal1", 1843.72, 378.00], ["TopMetal1", 1994.92, 378.00], ["TopMetal1", 2146.12, 378.00], ["TopMetal1", 2297.32, 378.00],
    ["TopMetal1", 29.32, 529.20], ["TopMetal1", 180.52, 529.20], ["TopMetal1", 331.72, 529.20], ["TopMetal1", 482.92, 529.20], ["TopMetal1", 634.12, 529.20], ["TopMetal1", 785.32, 529.20], ["TopMetal1", 936.52, 529.20], ["TopMetal1", 1087.72, 529.20], ["TopMetal1", 1238.92, 529.20], ["TopMetal1", 1390.12, 529.20], ["TopMetal1", 1541.32, 529.20], ["TopMetal1", 1692.52, 529.20], ["TopMetal1", 1843.72, 529.20], ["TopMetal1", 1994.92, 529.20], ["TopMetal1", 2146.12, 529.20], ["TopMetal1", 2297.32, 529.20],
    ["TopMetal1", 29.32, 680.40], ["TopMetal1", 180.52, 680.40], ["TopMetal1", 331.72, 680.40], ["TopMetal1", 482.92, 680.40], ["TopMetal1", 634.12, 680.40], ["TopMetal1", 785.32, 680.40], ["TopMetal1", 936.52, 680.40], ["TopMetal1", 1087.72, 680.40], ["TopMetal1", 1238.92, 680.40], ["TopMetal1", 1390.12, 680.40], ["TopMetal1", 1541.32, 680.40], ["TopMetal1", 1692.52, 680.40], ["TopMetal1", 1843.72, 680.40], ["TopMetal1", 1994.92, 680.40], ["TopMetal1", 2146.12, 680.40], ["TopMetal1", 2297.32, 680.40],
    ["TopMetal1", 29.32, 831.60], ["TopMetal1", 180.52, 831.60], ["TopMetal1", 331.72, 831.60], ["TopMetal1", 482.92, 831.60], ["TopMetal1", 634.12, 831.60], ["TopMetal1", 785.32, 831.60], ["TopMetal1", 936.52, 831.60], ["TopMetal1", 1087.72, 831.60], ["TopMetal1", 1238.92, 831.60], ["TopMetal1", 1390.12, 831.60], ["TopMetal1", 1541.32, 831.60], ["TopMetal1", 1692.52, 831.60], ["TopMetal1", 1843.72, 831.60], ["TopMetal1", 1994.92, 831.60], ["TopMetal1", 2146.12, 831.60], ["TopMetal1", 2297.32, 831.60],
    ["TopMetal1", 29.32, 982.80], ["TopMetal1", 180.52, 982.80], ["TopMetal1", 331.72, 982.80], ["TopMetal1", 482.92, 982.80], ["TopMetal1", 634.12, 982.80], ["TopMetal1", 785.32, 982.80], ["TopMetal1", 936.52, 982.80], ["TopMetal1", 1087.72, 982.80], ["TopMetal1", 1238.92, 982.80], ["TopMetal1", 1390.12, 982.80], ["TopMetal1", 1541.32, 982.80], ["TopMetal1", 1692.52, 982.80], ["TopMetal1", 1843.72, 982.80], ["TopMetal1", 1994.92, 982.80], ["TopMetal1", 2146.12, 982.80], ["TopMetal1", 2297.32, 982.80],
    ["TopMetal1", 29.32, 1134.00], ["TopMetal1", 180.52, 1134.00], ["TopMetal1", 331.72, 1134.00], ["TopMetal1", 482.92, 1134.00], ["TopMetal1", 634.12, 1134.00], ["TopMetal1", 785.32, 1134.00], ["TopMetal1", 936.52, 1134.00], ["TopMetal1", 1087.72, 1134.00], ["TopMetal1", 1238.92, 1134.00], ["TopMetal1", 1390.12, 1134.00], ["TopMetal1", 1541.32, 1134.00], ["TopMetal1", 1692.52, 1134.00], ["TopMetal1", 1843.72, 1134.00], ["TopMetal1", 1994.92, 1134.00], ["TopMetal1", 2146.12, 1134.00], ["TopMetal1", 2297.32, 1134.00],
    ["TopMetal1", 29.32, 1285.20], ["TopMetal1", 180.52, 1285.20], ["TopMetal1", 331.72, 1285.20], ["TopMetal1", 482.92, 1285.20], ["TopMetal1", 634.12, 1285.20], ["TopMetal1", 785.32, 1285.20], ["TopMetal1", 936.52, 1285.20], ["TopMetal1", 1087.72, 1285.20], ["TopMetal1", 1238.92, 1285.20], ["TopMetal1", 1390.12, 1285.20], ["TopMetal1", 1541.32, 1285.20], ["TopMetal1", 1692.52, 1285.20], ["TopMetal1", 1843.72, 1285.20], ["TopMetal1", 1994.92, 1285.20], ["TopMetal1", 2146.12, 1285.20], ["TopMetal1", 2297.32, 1285.20],
    ["TopMetal1", 29.32, 1436.40], ["TopMetal1", 180.52, 1436.40], ["TopMetal1", 331.72, 1436.40], ["TopMetal1", 482.92, 1436.40], ["TopMetal1", 634.12, 1436.40], ["TopMetal1", 785.32, 1436.40], ["TopMetal1", 936.52, 1436.40], ["TopMetal1", 1087.72, 1436.40], ["TopMetal1", 1238.92, 1436.40], ["TopMetal1", 1390.12, 1436.40], ["TopMetal1", 1541.32, 1436.40], ["TopMetal1", 1692.52, 1436.40], ["TopMetal1", 1843.72, 1436.40], ["TopMetal1", 1994.92, 1436.40], ["TopMetal1", 2146.12, 1436.40], ["TopMetal1", 2297.32, 1436.40],
    ["TopMetal1", 29.32, 1587.60], ["TopMetal1", 180.52, 1587.60], ["TopMetal1", 331.72, 1587.60], ["TopMetal1", 482.92, 1587.60], ["TopMetal1", 634.12, 1587.60], ["TopMetal1", 785.32, 1587.60], ["TopMetal1", 936.52, 1587.60], ["TopMetal1", 1087.72, 1587.60], ["TopMetal1", 1238.92, 1587.60], ["TopMetal1", 1390.12, 1587.60], ["TopMetal1", 1541.32, 1587.60], ["TopMetal1", 1692.52, 1587.60], ["TopMetal1", 1843.72, 1587.60], ["TopMetal1", 1994.92, 1587.60], ["TopMetal1", 2146.12, 1587.60], ["TopMetal1", 2297.32, 1587.60],
]
sources.VSS = [
    ["TopMetal1", 25.12, 75.60], ["TopMetal1", 176.32, 75.60], ["TopMetal1", 327.52, 75.60], ["TopMetal1", 478.72, 75.60], ["TopMetal1", 629.92, 75.60], ["TopMetal1", 781.12, 75.60], ["TopMetal1", 932.32, 75.60], ["TopMetal1", 1083.52, 75.60], ["TopMetal1", 1234.72, 75.60], ["TopMetal1", 1385.92, 75.60], ["TopMetal1", 1537.12, 75.60], ["TopMetal1", 1688.32, 75.60], ["TopMetal1", 1839.52, 75.60], ["TopMetal1", 1990.72, 75.60], ["TopMetal1", 2141.92, 75.60], ["TopMetal1", 2293.12, 75.60],
    ["TopMetal1", 25.12, 226.80], ["TopMetal1", 176.32, 226.80], ["TopMetal1", 327.52, 226.80], ["TopMetal1", 478.72, 226.80], ["TopMetal1", 629.92, 226.80], ["TopMetal1", 781.12, 226.80], ["TopMetal1", 932.32, 226.80], ["TopMetal1", 1083.52, 226.80], ["TopMetal1", 1234.72, 226.80], ["TopMetal1", 1385.92, 226.80], ["TopMetal1", 1537.12, 226.80], ["TopMetal1", 1688.32, 226.80], ["TopMetal1", 1839.52, 226.80], ["TopMetal1", 1990.72, 226.80], ["TopMetal1", 2141.92, 226.80], ["TopMetal1", 2293.12, 226.80],
    ["TopMetal1", 25.12, 378.00], ["TopMetal1", 176.32, 378.00], ["TopMetal1", 327.52, 378.00], ["TopMetal1", 478.72, 378.00], ["TopMetal1", 629.92, 378.00], ["TopMetal1", 781.12, 378.00], ["TopMetal1", 932.32, 378.00], ["TopMetal1", 1083.52, 378.00], ["TopMetal1", 1234.72, 378.00], ["TopMetal1", 1385.92, 378.00], ["TopMetal1", 1537.12, 378.00], ["TopMetal1", 1688.32, 378.00], ["TopMetal1", 1839.52, 378.00], ["TopMetal1", 1990.72, 378.00], ["TopMetal1", 2141.92, 378.00], ["TopMetal1", 2293.12, 378.00],
    ["TopMetal1", 25.12, 529.20], ["TopMetal1", 176.32, 529.20], ["TopMetal1", 327.52, 529.20], ["TopMetal1", 478.72, 529.20], ["TopMetal1", 629.92, 529.20], ["TopMetal1", 781.12, 529.20], ["TopMetal1", 932.32, 529.20], ["TopMetal1", 1083.52, 529.20], ["TopMetal1", 1234.72, 529.20], ["TopMetal1", 1385.92, 529.20], ["TopMetal1", 1537.12, 529.20], ["TopMetal1", 1688.32, 529.20], ["TopMetal1", 1839.52, 529.20], ["TopMetal1", 1990.72, 529.20], ["TopMetal1", 2141.92, 529.20], ["TopMetal1", 2293.12, 529.20],
    ["TopMetal1", 25.12, 680.40], ["TopMetal1", 176.32, 680.40], ["TopMetal1", 327.52, 680.40], ["TopMetal1", 478.72, 680.40], ["TopMetal1", 629.92, 680.40], ["TopMetal1", 781.12, 680.40], ["TopMetal1", 932.32, 680.40], ["TopMetal1", 1083.52, 680.40], ["TopMetal1", 1234.72, 680.40], ["TopMetal1", 1385.92, 680.40], ["TopMetal1", 1537.12, 680.40], ["TopMetal1", 1688.32, 680.40], ["TopMetal1", 1839.52, 680.40], ["TopMetal1", 1990.72, 680.40], ["TopMetal1", 2141.92, 680.40], ["TopMetal1", 2293.12, 680.40],
    ["TopMetal1", 25.12, 831.60], ["TopMetal1", 176.32, 831.60], ["TopMetal1", 327.52, 831.60], ["TopMetal1", 478.72, 831.60], ["TopMetal1", 629.92, 831.60], ["TopMetal1", 781.12, 831.60], ["TopMetal1", 932.32, 831.60], ["TopMetal1", 1083.52, 831.60], ["TopMetal1", 1234.72, 831.60], ["TopMetal1", 1385.92, 831.60], ["TopMetal1", 1537.12, 831.60], ["TopMetal1", 1688.32, 831.60], ["TopMetal1", 1839.52, 831.60], ["TopMetal1", 1990.72, 831.60], ["TopMetal1", 2141.92, 831.60], ["TopMetal1", 2293.12, 831.60],
    ["TopMetal1", 25.12, 982.80], ["TopMetal1", 176.32, 982.80], ["TopMetal1", 327.52, 982.80], ["TopMetal1", 478.72, 982.80], ["TopMetal1", 629.92, 982.80], ["TopMetal1", 781.12, 982.80], ["TopMetal1", 932.32, 982.80], ["TopMetal1", 1083.52, 982.80], ["TopMetal1", 1234.72, 982.80], ["TopMetal1", 1385.92, 982.80], ["TopMetal1", 1537.12, 982.80], ["TopMetal1", 1688.32, 982.80], ["TopMetal1", 1839.52, 982.80], ["TopMetal1", 1990.72, 982.80], ["TopMetal1", 2141.92, 982.80], ["TopMetal1", 2293.12, 982.80],
    ["TopMetal1", 25.12, 1134.00], ["TopMetal1", 176.32, 1134.00], ["TopMetal1", 327.52, 1134.00], ["TopMetal1", 478.72, 1134.00], ["TopMetal1", 629.92, 1134.00], ["TopMetal1", 781.12, 1134.00], ["TopMetal1", 932.32, 1134.00], ["TopMetal1", 1083.52, 1134.00], ["TopMetal1", 1234.72, 1134.00], ["TopMetal1", 1385.92, 1134.00], ["TopMetal1", 1537.12, 1134.00], ["TopMetal1", 1688.32, 1134.00], ["TopMetal1", 1839.52, 1134.00], ["TopMetal1", 1990.72, 1134.00], ["TopMetal1", 2141.92, 1134.00], ["TopMetal1", 2293.12, 1134.00],
    ["TopMetal1", 25.12, 1285.20], ["TopMetal1", 176.32, 1285.20], ["TopMetal1", 327.52, 1285.20], ["TopMetal1", 478.72, 1285.20], ["TopMetal1", 629.92, 1285.20], ["TopMetal1", 781.12, 1285.20], ["TopMetal1", 932.32, 1285.20], ["TopMetal1", 1083.52, 1285.20], ["TopMetal1", 1234.72, 1285.20], ["TopMetal1", 1385.92, 1285.20], ["TopMetal1", 1537.12, 1285.20], ["TopMetal1", 1688.32, 1285.20], ["TopMetal1", 1839.52, 1285.20], ["TopMetal1", 1990.72, 1285.20], ["TopMetal1", 2141.92, 1285.20], ["TopMetal1", 2293.12, 1285.20],
    ["TopMetal1", 25.12, 1436.40], ["TopMetal1", 176.32, 1436.40], ["TopMetal1", 327.52, 1436.40], ["TopMetal1", 478.72, 1436.40], ["TopMetal1", 629.92, 1436.40], ["TopMetal1", 781.12, 1436.40], ["TopMetal1", 932.32, 1436.40], ["TopMetal1", 1083.52, 1436.40], ["TopMetal1", 1234.72, 1436.40], ["TopMetal1", 1385.92, 1436.40], ["TopMetal1", 1537.12, 1436.40], ["TopMetal1", 1688.32, 1436.40], ["TopMetal1", 1839.52, 1436.40], ["TopMetal1", 1990.72, 1436.40], ["TopMetal1", 2141.92, 1436.40], ["TopMetal1", 2293.12, 1436.40],
    ["TopMetal1", 25.12, 1587.60], ["TopMetal1", 176.32, 1587.60], ["TopMetal1", 327.52, 1587.60], ["TopMetal1", 478.72, 1587.60], ["TopMetal1", 629.92, 1587.60], ["TopMetal1", 781.12, 1587.60], ["TopMetal1", 932.32, 1587.60], ["TopMetal1", 1083.52, 1587.60], ["TopMetal1", 1234.72, 1587.60], ["TopMetal1", 1385.92, 1587.60], ["TopMetal1", 1537.12, 1587.60], ["TopMetal1", 1688.32, 1587.60], ["TopMetal1", 1839.52, 1587.60], ["TopMetal1", 1990.72, 1587.60], ["TopMetal1", 2141.92, 1587.60], ["TopMetal1", 2293.12, 1587.60],
]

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
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
