`verilator_config
// The shared package also holds the top's constants
lint_off -rule UNUSEDPARAM -file "*csm_pkg.sv"
