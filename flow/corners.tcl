# Timing corners: setup at the slow corner, hold at both

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
