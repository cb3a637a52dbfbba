# Ulva-TKA port drive

# Every input, the clocks included, is driven by a neighbour's port buffer of
# drive 4, the size that a block's registered outputs commonly get here.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
