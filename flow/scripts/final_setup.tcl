# Final report

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021).
# The values are the extraction rules' sheet resistances of those layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

