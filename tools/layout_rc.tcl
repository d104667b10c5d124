# laypnr estimates wires from the kit's extraction rules, so that placement, clock tree and repair
# see the clock latencies that extraction gives
set_extraction_rules_file $::platform_dir/rcx_patterns.rules
