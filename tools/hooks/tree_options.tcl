# -----------------------------------------------------------------------------
# tree_options.tcl : skew and slew bounds of the tree builder
# -----------------------------------------------------------------------------

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# aims its slew at -max_slew.
lappend tree_options -max_skew $tree_skew -max_slew $tree_slew
