# Ulva-TKA setup repair after placement

# Repair setup on the placed wires ahead of the detailed placement. The
# estimator's dot products and the softmax arithmetic leave synthesis within
# a few per cent of the period, and the wires of the placement take the rest.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# Remove the gates that the rebuffering of global placement left without a
# load. It made ten such inverters in release 1.1, and the repair above
# clears only some of them.
eliminate_dead_logic
