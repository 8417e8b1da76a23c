# Written by tests/cases/eco/make_eco_cases.py
set_layer_rc -layer M1 -resistance 2.00000E-02 -capacitance 1.10000E-01
set_layer_rc -layer M2 -resistance 2.00000E-02 -capacitance 1.20000E-01
set_layer_rc -layer M3 -resistance 2.00000E-02 -capacitance 1.30000E-01
set_layer_rc -layer M4 -resistance 2.00000E-02 -capacitance 1.40000E-01
set_layer_rc -layer M6 -resistance 2.00000E-02 -capacitance 1.60000E-01
set_layer_rc -layer M7 -resistance 2.00000E-02 -capacitance 1.70000E-01
set_layer_rc -layer M8 -resistance 2.00000E-02 -capacitance 1.80000E-01
set_wire_rc -signal -resistance 3.00000E-02 -capacitance 1.70000E-01
set_layer_rc -via V1 -resistance 1.72E-02
