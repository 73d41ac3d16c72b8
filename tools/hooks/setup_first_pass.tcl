# -----------------------------------------------------------------------------
# setup_first_pass.tcl : setup repair without buffers
# -----------------------------------------------------------------------------

# laypnr's setup repair buffers before it rebuilds logic, and keeps the
# buffers once the rebuild has closed the paths (4,100 at the top). The
# first pass sizes, swaps and rebuilds only.
lappend first_pass_options -sequence {size swap remap vt_swap unbuffer}
