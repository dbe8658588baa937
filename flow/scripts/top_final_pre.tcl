# Before the top's final report

# The platform gives M8 and M9 no resistance, and the bump mesh lies
# there, so the final report's drop analysis stops (PSM-0021) without
# these figures from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
