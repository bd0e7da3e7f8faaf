# Global-route estimates from the platform's extraction rules

# Set the rules before the stage's repairs. Without them the estimate put the upper clock trunks
# late, 18 ps on average at the memories (297.5 ps against 238.1 ps extracted at one memory), and
# the stage padded about 1,300 inputs for hold that routing did not need.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
