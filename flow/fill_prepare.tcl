source [file join [file dirname [info script]] spare_padding.tcl]
spare_padding::remove [ord::get_db_block]
