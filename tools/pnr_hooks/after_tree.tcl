# laypnr: even out the tool's tree (the planned one is dont_touch)
repair_clock_tree -max_slew $clock_max_slew -max_skew $clock_max_skew -rounds 4
