# -----------------------------------------------------------------------------
# estimates.tcl  Wire estimates from the extraction rules
# -----------------------------------------------------------------------------

# laypnr estimates wires from the platform's extraction rules once they are
# read, and keeps them in force when the platform's scripts set wire values.
# Without them the top's clock came out 5 to 10% longer before routing than
# extracted after it.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
