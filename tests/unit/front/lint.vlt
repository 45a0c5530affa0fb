`verilator_config
lint_off -file "*/asap7sc7p5t_*"
lint_off -rule UNUSEDPARAM -file "*/wdec_pkg*.sv"
lint_off -rule DECLFILENAME -file "*/wdec_pkg_one_lane.sv"
lint_off -rule UNUSEDSIGNAL -file "*/wdec_slice.sv" -match "*scan_*"
