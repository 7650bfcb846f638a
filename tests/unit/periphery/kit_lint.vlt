`verilator_config
lint_off -file "*/libs.ref/*"
lint_off -rule DECLFILENAME -file "*/jd_core_standin.sv"
