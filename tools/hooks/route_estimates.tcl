# Estimates on global routes foretell extraction from the kit's rules, which
# price each wire by its spacing, so that a long net's spacing rule counts. The
# layer values of the technology set-up end the rules when they are set, so
# the rules follow them, and the layer values serve placement and the clock
# tree alone.
set_extraction_rules_file $::env(RCX_RULES)
