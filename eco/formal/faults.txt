timer_cap scrub_timer scrub_timer.v s/(elapsed_next >= REPAIR_CAP\[7:0\] - 8'd1)/(elapsed_next >= REPAIR_CAP[7:0])/
timer_cap_clear scrub_timer scrub_timer.v s/cap_now | (capped_q & ~scrub_count_clear)/cap_now | capped_q/
timer_scrub_saturation scrub_timer scrub_timer.v s/(copy_release & scrubbing_q & ~&scrub_count_q)/(copy_release \& scrubbing_q)/
timer_repair_saturation scrub_timer scrub_timer.v s/repair_sum\[8\] ? 8'hFF :/repair_sum[8] ? 8'h00 :/
timer_repair_clear scrub_timer scrub_timer.v s/repair_count_d = repair_count_clear ? 8'd0 :/repair_count_d = 1'b0 ? 8'd0 :/
timer_same_period scrub_timer scrub_timer.v s/period_write & (period_value != period_q)/period_write/
timer_period_in_scrub scrub_timer scrub_timer.v s/(period_write_change & ~scrubbing_q)/period_write_change/
timer_period_zero scrub_timer scrub_timer.v s/wire armed               = (period_q != 8'd0);/wire armed               = 1'b1;/
timer_order scrub_timer scrub_timer.v s/(turn_q == 2'd2) ? 2'd0 : turn_q + 2'd1/(turn_q == 2'd1) ? 2'd0 : turn_q + 2'd1/
timer_reset scrub_timer scrub_timer.v s/state_q <= {WIDTH{1'b0}};/state_q <= {{WIDTH-12{1'b0}}, 12'h800};/
sequencer_mid_edge scrub_sequence recovery_sequencer.v s/scrub_request & auto_resync & ~any_live & mid_edge;/scrub_request \& auto_resync \& ~any_live;/
sequencer_flag scrub_sequence recovery_sequencer.v s/wire trigger_recover = auto_resync & one_live;/wire trigger_recover = auto_resync \& 1'b0;/
sequencer_auto_resync scrub_sequence recovery_sequencer.v s/scrub_request & auto_resync & ~any_live & mid_edge;/scrub_request \& ~any_live \& mid_edge;/
sequencer_load_refused scrub_sequence recovery_sequencer.v s/REQ_LOAD:   accept_code = idle_stopped & ready_q;/REQ_LOAD:   accept_code = ready_q;/
sequencer_accept scrub_sequence recovery_sequencer.v s/assign scrub_start  = scrub_ready & idle_running & ~accept;/assign scrub_start  = scrub_ready \& idle_running;/
sequencer_source scrub_sequence recovery_sequencer.v s/source_d       = scrub_source;/source_d       = scrub_target;/
sequencer_copy_release scrub_sequence recovery_sequencer.v s/assign copy_release = release_now & (job_q == J_RECOVER);/assign copy_release = release_now;/
sequencer_cap_stop scrub_sequence recovery_sequencer.v s/end else if (copy_stop && job_q == J_RECOVER) begin/end else if (1'b0) begin/
sequencer_blank scrub_sequence recovery_sequencer.v s/if (counter_q == 10'd4) begin/if (counter_q == 10'd3) begin/
sequencer_count_clear scrub_sequence spi_registers.v s/assign scrub_count_clear  = apply_write & (address == A_SCRUB_COUNT);/assign scrub_count_clear  = apply_write \& (address == A_REPAIR_COUNT);/
monitor_live scrub_monitor mismatch_monitor.v s/wire \[2:0\] live_d = flag_q & {3{watch}};/wire [2:0] live_d = flag_q;/
monitor_watch scrub_monitor recovery_sequencer.v s/assign watch = (step_q == S_IDLE) & run_q;/assign watch = run_q;/
monitor_err scrub_monitor recovery_sequencer.v s/wire err_d = unrecoverable_q | any_live | fault_sequence_q;/wire err_d = unrecoverable_q | (|flag) | fault_sequence_q;/
