# Wire and via parasitics for the flow's estimates, one set for each corner

# Per-layer figures are fitted to the kit's extraction rules on the first
# routed database (scripts/fit_rc.py on 6_final.def against the extracted
# SPEF: 10,070 nets of 50 um and more). The platform's own table has 6 times
# the wire resistance, a tenth of the via resistance and 40% less capacitance
# on Metal5. Sign-off extracts once and scales capacitance by 1.12 at the slow
# corner and 0.88 at the fast one (1.0 at the typical), with vias of 20 ohm a cut, so we do the same.
set nominal_capacitance {Metal2 1.5900e-04 Metal3 1.5995e-04 Metal4 1.6140e-04 Metal5 1.3894e-04}
set wire_resistance 4.40e-04
set corner_scale {slow 1.12 typ 1.00 fast 0.88}

foreach {corner scale} $corner_scale {
    # A session of one corner, such as the clock report's, defines only that one.
    if {![llength [get_scenes $corner]]} {
        continue
    }
    set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    dict for {layer capacitance} $nominal_capacitance {
        set_layer_rc -corner $corner -layer $layer -resistance $wire_resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance $wire_resistance -capacitance [expr {1.60e-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance $wire_resistance -capacitance [expr {1.60e-04 * $scale}]

    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $corner -via $via -resistance 20.0E-3
    }
    set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-3
    set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-3
}
