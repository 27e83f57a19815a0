# CROSSTALK REPAIR
# laypnr buffers nets into and over hardened blocks, and resets, against switching neighbours
# (RSZ-9970, RSZ-9972) unless its noise cures are off. The level's settings decide.
set_signoff_parts -noise_cures $CROSSTALK_REPAIR
