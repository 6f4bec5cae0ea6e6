# dpe constraints for implementation: the functional mode with scan_en left free
source $::env(DPE_ROOT)/constraints/dpe_func.sdc

# The scan enable paths are repaired at the functional clocks, which is stricter than the 25 MHz
# shift mode. test_mode stays at 0: it only switches the reset synchronizer bypasses, which the
# shift mode times at 40 ns.
unset_case_analysis [get_ports scan_en]

# Hold at the shift mode's bound
# The shift mode bounds every functional input's minimum delay at 0 ns, against 0.1 ns in func,
# and sign-off times both modes on one tree. The flow repairs one mode, so it takes the lower
# bound (run route-10 missed hold in shift by 0.052 ns at host_cmd_task).
set_input_delay {*}$core -min 0.0 $host_inputs
set_input_delay {*}$core -min 0.0 $flash_inputs
set_input_delay {*}$firmware -min 0.0 $register_inputs
