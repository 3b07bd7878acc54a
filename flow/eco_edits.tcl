# ----------------------------------------------------------------------------
# eco_edits.tcl
# Release 1.4's logic change on release 1.3's netlist
# ----------------------------------------------------------------------------

# Both fixes OR one signal into a register's next state. A mux2 spare whose
# select and A1 input take that signal gives select ? 1 : A0, so one spare
# cell serves each fix. Both come from spare group 10, next to the register
# file's status and pulse-write registers.

# ============================================================================
# DROPPED
# ============================================================================

# Release 1.3's next state is ~clear & (drop_event | dropped). With the drop
# event ORed in, a drop at the edge of a clearing write sets the bit.
# Net _029774_ is release 1.3's next state and net32084 the drop event from
# the result buffer.
eco_new_net eco_dropped_next
eco_connect spare_10_mux2_1_0 A0 _029774_
eco_connect spare_10_mux2_1_0 A1 net32084
eco_connect spare_10_mux2_1_0 S  net32084
eco_connect spare_10_mux2_1_0 X  eco_dropped_next
eco_connect {registers.dropped$_DFFE_PP0P_} D eco_dropped_next

# ============================================================================
# Pulse-parameter write
# ============================================================================

# Net _029775_ is release 1.3's decode of a PULSE_PERIOD or PULSE_DUTY
# write. Net _060557_ is the load enable of the FIR2_LENGTH register, a
# write to its address that is taken while disarmed, so a taken FIR2_LENGTH
# write also restarts the generator.
eco_new_net eco_pulse_write_next
eco_connect spare_10_mux2_1_1 A0 _029775_
eco_connect spare_10_mux2_1_1 A1 _060557_
eco_connect spare_10_mux2_1_1 S  _060557_
eco_connect spare_10_mux2_1_1 X  eco_pulse_write_next
eco_connect {registers.pulse_write$_DFF_PP0_} D eco_pulse_write_next
