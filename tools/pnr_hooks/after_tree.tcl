# laypnr: even out the trees below the root level, the planned one and the tool's
repair_clock_tree -max_slew $clock_max_slew -max_skew $clock_max_skew -rounds 4
