# The kit's wire values stand for placement, and the extraction rules make
# every later estimate foretell the routed extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)
