`verilator_config
// behavioural models of vendor cells and board parts are not linted
lint_off -file "*tb/sim/*"
lint_off -rule ZERODLY -file "*tb/sim/*"
lint_off -rule MULTIDRIVEN -file "*tb/sim/*"
