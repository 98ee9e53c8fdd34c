# TOOLS
SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck
OPENROAD := openroad
KLAYOUT := klayout

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# LAYOUT
# --no-guess ends a stage on anything the tool would drop or guess, such as a constraint that matches no object.
# The stage hook names the checks that each stage must pass at its end.
PNR_HOOK := tools/pnr_stage.tcl
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS) --no-guess $(PNR_HOOK)

# EQUIVALENCE
EQUIVALENCE_SCRIPT := tools/eqcheck.sh
EQUIVALENCE_RUN = bash $(EQUIVALENCE_SCRIPT)

# PICTURES AND GDS
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(THREADS) -exit
STREAM_RUN = $(KLAYOUT) -zz -r

# Tool versions go into every stage's input record, so a new tool reruns the flow.
TOOL_VERSIONS := $(shell { $(SYNTH) --version; $(PNR) -version; $(EQCHECK) --version; } 2>/dev/null | tr '\n' ' ')
