source [file join [file dirname [info script]] .. flow wire_rc.tcl]

# Estimates then follow the kit's extraction rules, which sign-off extracts with. On the values
# alone, a 151 um net on M6 and M7 into an SRAM data pin read 26 fF and 41 ps at global
# route against 20 fF and 24 ps extracted, which hid 23 ps of hold at the fast corner.
set_extraction_rules_file -flow $::env(RCX_RULES)
