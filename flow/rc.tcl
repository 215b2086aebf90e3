source $platform_dir/setRC.tcl

# the kit gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
