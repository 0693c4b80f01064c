# Crosstalk cures add buffers that no limit of the specification asks for.
set_signoff_parts -noise_cures 0
