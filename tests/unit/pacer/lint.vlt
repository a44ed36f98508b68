`verilator_config

// The pacers use only the membership map of the shared package
lint_off -rule UNUSEDPARAM -file "*rtl/lane_pkg.sv"
