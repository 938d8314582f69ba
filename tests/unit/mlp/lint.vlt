`verilator_config
// shared package and kit models are linted with their owners
lint_off -rule UNUSEDPARAM -file "*rme_pkg.sv"
lint_off -file "*rtl/models/*"
