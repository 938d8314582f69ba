`verilator_config
// shared package and kit models are linted by their owners
lint_off -rule UNUSEDPARAM -file "*rme_pkg.sv"
lint_off -rule LATCH -file "*ICGx1_ASAP7_75t_R.v"
