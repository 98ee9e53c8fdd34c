[options]
mode prove
depth 8
timeout 600

[engines]
smtbmc z3

[script]
read -formal scrub_timer.v
read -formal -sv scrub_timer_check.sv
hierarchy -top scrub_timer_check
proc -norom
flatten
cd scrub_timer_check
connect -nomap -set timer_state u_timer.state_q
connect -nomap -set shadow_state u_shadow.state_q
cd ..
prep -top scrub_timer_check

[files]
rtl/scrub_timer.v
rtl/chain_length.vh
scrub_timer_check.sv
