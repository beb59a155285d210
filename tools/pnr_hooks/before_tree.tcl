# laypnr: copies of clock gates where the tree needs them, and no tree delayed to
# spare hold buffers, which would cost insertion delay
lappend clock_tree_options -clone_clock_gates -no_tree_balance

# laypnr: hold repair pads only the ends that miss the margin. By default it also keeps
# slack in hand at ends that meet it: after global routing of sign-off run 7 it found 13
# ends under the margin and added 3,355 buffers.
set hold_repair_options {-hold_missed_only}
