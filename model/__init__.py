# Ulva-TKA reference model
