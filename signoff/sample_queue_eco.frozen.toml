# Frozen layout and ECO goals of release 1.1, written by eco/frozen_table.py from
# the netlist patch's report. Regenerate and commit both after a change of the patch.

[frozen]
start = "$build/results/asap7/sample_queue/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_66245_", "_66244_", "_66243_", "_66242_", "_66239_", "_66238_", "_66237_", "_66236_", "_66235_", "_66232_", "_66231_", "_66228_", "_66227_", "_66226_", "_66225_", "_66224_", "_66223_", "_66222_", "_66221_", "_66220_", "_66218_", "_66217_", "_66216_", "_66215_", "_66214_", "_66213_", "_66211_", "_66210_", "_66209_", "_66208_", "_66207_", "_66206_", "_66205_", "_66204_", "_57068_", "_66202_", "_66201_", "_66200_", "_66199_", "_66198_", "_66197_", "_66196_", "_66195_", "_66194_", "_66193_", "_66192_", "_66191_", "_66190_", "_66189_", "_66188_", "_66186_", "_66185_", "_66184_", "_66183_", "_66182_", "_66181_", "_66179_", "_66178_", "_66177_", "_66176_", "_66175_", "_66173_", "_66172_", "_66171_", "_66170_", "_66169_", "_66168_", "_66167_", "_66164_", "_66163_", "_66162_", "_66161_", "_66160_", "_66158_", "hold11832", "_84798_", "_84797_", "_84796_", "_84795_", "_84794_", "_84793_", "_84792_", "_84791_", "_84790_", "_84789_", "_84788_"]
reason = "gates of 1.0's fan-in cones of the changed registers that drive nothing after the patch, removed by the netlist patch's sweep"

# The patch adds 274 cells: 10 new registers, 243 cone gates, 21 tap buffers.
[[goal]]
figure = "cells_added"
max = 302

# The sweep removes 86 dead gates and nothing else.
[[goal]]
figure = "cells_removed"
max = 86

# No cell of 1.0 is moved or resized.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch touches 679 nets.
[[goal]]
figure = "nets_rerouted"
max = 1019
