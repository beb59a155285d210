# laypnr: copies of clock gates where the tree needs them, and no tree delayed to
# spare hold buffers, which would cost insertion delay
lappend clock_tree_options -clone_clock_gates -no_tree_balance
