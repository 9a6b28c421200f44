# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, and the final report's drop analysis then stops
# (PSM-0021). They take the extraction rules' sheet values, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
