# ----------------------------------------------------------------------------
# sim_names.sed
# Cell names of the gate netlist for simulation
# ----------------------------------------------------------------------------

# The platform ships RVT models only, and the LVT and SLVT cells have the
# same function.
s/^( *[A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /

# Flops
s/^( *(SDFH|DFFHQN|DFFASRHQN)x[0-9]+_ASAP7_75t_R) /\1_delayed /
