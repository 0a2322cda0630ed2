`verilator_config

// Behavioural models use blocking temporaries and keep every primitive parameter
lint_off -rule BLKSEQ -file "*sim/ecp5/*.v"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5/*.v"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5/*.v"
lint_off -rule PROCASSINIT -file "*sim/ecp5/*.v"
lint_off -rule ZERODLY -file "*sim/ecp5/*.v"
lint_off -rule WAITCONST -file "*sim/ecp5/*.v"

// Both ports of the block RAM model write its word array, each on its own clock
lint_off -rule MULTIDRIVEN -file "*sim/ecp5/DP16KD.v"
