`verilator_config
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/drnea_cfg.sv" -match "*'cfg_wdata'[31:24]*"
