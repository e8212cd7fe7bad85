# Repair settings that a placed database keeps for every later stage

# The router's repair also cures crosstalk on nets into or over hardened blocks and sharpens their
# edges to about 71 ps, which neither Liberty's nor the constraints' limits ask for and sign-off
# does not time. Among the top's tiles and SRAMs that took about 29,000 buffers at global route, so
# the cures are turned off and repairs keep to the limits.
set_signoff_parts -noise_cures 0
