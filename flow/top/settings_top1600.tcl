# Settings of the 1.6 GHz top

# Aim every block pin at the common target
set pin_aims {}
