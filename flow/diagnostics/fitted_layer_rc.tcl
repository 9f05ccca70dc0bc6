# Layer resistances fitted to the extracted top (runs/clock-diagnosis-1.rst,
# flow/diagnostics/rc_fit.py on top-eco-3's DEF and slow-corner SPEF, signal
# nets), with the platform's capacitances, which agree with extraction to 3%
# on signal nets. Values in kohm/um and pF/um, as the platform's setRC.tcl.
# An experiment: the flow reads it only where TOP_LAYER_RC names it.
set_layer_rc -layer M2 -resistance 2.975E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 3.130E-02 -capacitance 1.53955E-01
set_layer_rc -layer M4 -resistance 1.790E-02 -capacitance 1.89434E-01
set_layer_rc -layer M5 -resistance 1.870E-02 -capacitance 1.71593E-01
set_layer_rc -layer M6 -resistance 1.154E-02 -capacitance 1.76146E-01
set_layer_rc -layer M7 -resistance 1.189E-02 -capacitance 1.47030E-01
puts "Layer resistances fitted to extraction: M2 to M7"
