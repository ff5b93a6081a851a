// ============================================================================
// packer_lint.vlt : lint waivers for the packer partition
// ============================================================================

`verilator_config

// Chains are stitched in the layout database
lint_off -rule UNUSEDSIGNAL -file "*/marshal_packer.v" -match "*'scan_in'*"

// Tag bit 7 is not needed to name a reorder slot
lint_off -rule UNUSEDSIGNAL -file "*/marshal_packer.v" -match "*'res_tag'*"

// Memory bits above the 25-byte record are written as zero and not read
lint_off -rule UNUSEDSIGNAL -file "*/packer_store.v" -match "*'read_data_*'*"

// The clock gate's enable latch is intended
lint_off -rule LATCH -file "*/clock_gate.v"

// Value numbers index tables far shorter than an int
lint_off -rule UNUSEDSIGNAL -file "*packer_tb.sv" -match "*'value'*"
