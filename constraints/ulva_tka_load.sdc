# Ulva-TKA port load

# Each output drives a drive-4 port buffer's input over about 50 um of wire.
set_load 10 [all_outputs]
