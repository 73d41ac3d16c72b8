# -----------------------------------------------------------------------------
# repair_options.tcl : repair parts that the top turns off
# -----------------------------------------------------------------------------

# laypnr's repair would otherwise buffer every net into or over the tiles and
# SRAMs against crosstalk, which no limit asks for. On global routes that
# took 23,000 buffers and the route no longer fit.
set_signoff_parts -noise_cures 0
