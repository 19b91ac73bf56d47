# the platform gives M8 and M9 no resistance, which stops the drop analysis of the
# final report, so they take the resistance of the extraction rules and the
# capacitance of M7
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
