# Repair settings of the top's stages from the clock tree on
# The router's noise cures are turned off. No limit asks for them, and after the first global
# route they put 6,911 buffers on 6,316 nets into and over the slices.
set_signoff_parts -noise_cures 0
