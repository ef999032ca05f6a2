`verilator_config

// scan_in reaches the chains only when scan is stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp.v" -match "*'scan_in'*"

// entry bits 63:48 are zero and the first flag is not needed by the copier
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp_copier_plan.v" -match "*'seq_entry'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp_copier_plan.v" -match "*'seq_entry2'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp_copier_plan.v" -match "*'a_load_entry'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp_copier_plan.v" -match "*'b_load_entry'*"

// the queues store 48 of the macro's 64 bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp_parser_queue.v" -match "*'ram_read_data'*"

// only the beat index of these byte positions and counts is compared
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp_literal.v" -match "*'runs_unloaded'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp_literal.v" -match "*'runs_unfetched'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp_literal.v" -match "*'fetches_waiting'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp_literal.v" -match "*'lr_end'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp_literal.v" -match "*'ps_hold_pos'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp_literal.v" -match "*'fifo_used'*"

// the last byte lane of the two-beat view has no successor to align
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp_literal_window.v" -match "*'window'*"

// the parse never moves past the two decoded slots in one cycle, so the carry of the new position is 0
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp_parser.v" -match "*'position_new'*"
