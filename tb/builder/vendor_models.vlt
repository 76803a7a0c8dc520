`verilator_config

// Width warnings of the vendor-cell model and the unused cascade pins of
// its one instance, not of the builder
lint_off -rule WIDTHEXPAND -file "*/sim/ecp5/MULT18X18D.v"
lint_off -rule PINMISSING -file "*/rtl/builder/calibration_multiplier.sv"

// Same pins in the copy of the RTL that a planted bug is built from
lint_off -rule PINMISSING -file "*/mutant/calibration_multiplier.sv"
