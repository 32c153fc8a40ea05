# =============================================================================
# setup.tcl  laypnr wire estimates from the kit's extraction rules
# =============================================================================

# laypnr prices estimated wires by set_wire_rc and set_layer_rc alone, and
# clock trunks by their routing layers. On those estimates the top's clock
# stage met its targets, but once extracted its registers came 25 ps early,
# its bank pins 12 to 29 ps early and its SRAM pins up to 145 ps early. With
# the extraction rules read, placement estimates of the same routed database
# came within 3 ps of extraction at every group.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
