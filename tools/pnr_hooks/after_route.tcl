# laypnr: repair setup, hold and limits on extracted wires, with the slow corner's rules,
# and route again
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args $hold_repair_options \
    -extract_args [list -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre]
