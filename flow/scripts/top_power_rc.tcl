# Top supply layer resistance

# Give M8 and M9 the resistance of the kit's extraction rules. The platform
# sets none, which stops the drop analysis of the M9 grid (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
