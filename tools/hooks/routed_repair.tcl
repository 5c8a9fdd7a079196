# Final repair of the routed design by laypnr's own command, with the stage's platform_dir and hold_margin
repair_routed_timing -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] -hold_margin $hold_margin
