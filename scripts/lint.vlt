`verilator_config

// Kit cell and macro models
lint_off -file "*/platforms/ihp-sg13g2/verilog/*"
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule SPECIFYIGN

// The kit's pad models declare the pad pin inout, so Verilator takes each input pad as a driver
// of its top port, and a bus port that only pads read as unused.
lint_off -rule ASSIGNIN -file "*rtl/loches.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/loches.sv"

// Macro outputs that the design does not use are left open.
lint_off -rule PINCONNECTEMPTY
