`verilator_config
lint_off -rule LATCH -file "*/sg13g2_slgcp_1.v"
lint_off -rule DECLFILENAME -file "*/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
lint_off -rule UNUSEDSIGNAL -file "*/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
