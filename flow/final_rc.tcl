# Natron-TL final report settings

# Give the top supply layers a resistance
# The platform leaves M8 and M9 without one, and the drop analysis stops on that. The figures are the
# extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
