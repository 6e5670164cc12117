# The layout tool buffers nets over and into hardened blocks against crosstalk, which no
# limit of the design asks for. At the top that took about 12,600 buffers, so it is off.
set_signoff_parts -noise_cures 0
