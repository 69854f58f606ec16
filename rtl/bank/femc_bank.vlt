`verilator_config

// ============================================================================
// femc_bank.vlt : lint waivers of the bank slice
// ============================================================================

// The stage records and list views are shared by every unit of the slice,
// and each unit reads only its own fields of them.
lint_off -rule UNUSEDSIGNAL -file "*rtl/bank/femc_bank*.sv" -match "Bits of signal are not used: *"
