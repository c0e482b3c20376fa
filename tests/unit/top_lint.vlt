`verilator_config

// The package serves every module, and one module uses only some of its sizes
lint_off -rule UNUSEDPARAM -file "*rtl/wdb_pkg.sv"

// Top chains 32 to 39 are stitched in layout, so their scan inputs stay open in RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/opuwo_wdb.sv" -match "*scan_in*"

// The far partitions drive no feedthrough, so their ft_out ports stay open
lint_off -rule PINCONNECTEMPTY -file "*rtl/opuwo_wdb.sv" -match "*ft_out*"

// The clock gate model carries the kit cell name
lint_off -rule DECLFILENAME -file "*tests/unit/icg_model.sv"

// The assertion enable starts low in simulation and is set at the first reset
lint_off -rule PROCASSINIT -file "*rtl/*.sv" -match "*checks_on*"
