# laypnr's own settings, sourced by set_wire_values in every stage

# Estimates follow the extraction rules, so that repairs before detailed
# routing see the loads that extraction will give. With per-layer values
# alone, setup read 0.4 ns better at global route than on the extracted
# design. The vias keep the resistance that set_wire_values gave them, which
# is what sign-off's extraction takes.
set_extraction_rules_file -flow $::extraction_rules
