[options]
mode prove
multiclock on
depth 40
timeout 600

[engines]
smtbmc z3

[script]
read -formal cell_models.v reset_sync_cell.v reset_mux.v clock_gate.v clock_reset_unit.v
read -formal mismatch_monitor.v recovery_sequencer.v
read -formal -sv scrub_monitor_check.sv
hierarchy -top scrub_monitor_check
proc -norom
flatten
cd scrub_monitor_check
connect -nomap -set sequencer_step u_recovery_sequencer.step_q
connect -nomap -set sequencer_job u_recovery_sequencer.job_q
connect -nomap -set sequencer_fault u_recovery_sequencer.fault_sequence_q
cd ..
prep -top scrub_monitor_check

[files]
cell_models.v
rtl/reset_sync_cell.v
rtl/reset_mux.v
rtl/clock_gate.v
rtl/clock_reset_unit.v
rtl/mismatch_monitor.v
rtl/recovery_sequencer.v
rtl/chain_length.vh
scrub_monitor_check.sv
