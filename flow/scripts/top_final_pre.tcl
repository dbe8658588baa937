# The platform gives M8 and M9 no resistance, and the top's bump mesh
# lies there, so the drop analysis of the final report would stop
# (PSM-0021). These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
