[options]
mode prove
depth 20
timeout 600

[engines]
smtbmc z3

[script]
read -formal cell_models.v sync_cell.v spi_registers.v recovery_sequencer.v scrub_timer.v
read -formal -sv scrub_sequence_check.sv
hierarchy -top scrub_sequence_check
proc -norom
flatten
cd scrub_sequence_check
connect -nomap -set sequencer_step u_recovery_sequencer.step_q
connect -nomap -set sequencer_job u_recovery_sequencer.job_q
connect -nomap -set sequencer_counter u_recovery_sequencer.counter_q
connect -nomap -set sequencer_fault u_recovery_sequencer.fault_sequence_q
connect -nomap -set timer_repair u_scrub_timer.repair_q
connect -nomap -set spi_apply_write u_spi_registers.apply_write
connect -nomap -set spi_address u_spi_registers.address
connect -nomap -set spi_data u_spi_registers.data
connect -nomap -set timer_scrubbing u_scrub_timer.scrubbing_q
connect -nomap -set timer_turn u_scrub_timer.turn_q
connect -nomap -set timer_elapsed u_scrub_timer.elapsed_q
connect -nomap -set timer_prescaler u_scrub_timer.prescaler_q
cd ..
prep -top scrub_sequence_check

[files]
cell_models.v
rtl/sync_cell.v
rtl/spi_registers.v
rtl/recovery_sequencer.v
rtl/scrub_timer.v
rtl/chain_length.vh
scrub_sequence_check.sv
