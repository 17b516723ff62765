# Tool commands

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

PNR := laypnr
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

SIM := poppy

# Four-state run of a file list from X: $(call SIM_FOUR_STATE,FILE_LIST,TOP,THREADS)
# Netlists run with the kit's cell models, whose specify blocks are left out.
SIM_FOUR_STATE = $(SIM) sim -nospecify --threads $(3) --seed 1 -f $(1) --top $(2)

EQUIV := eqcheck
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_RUN = $(EQUIV_SCRIPT)
EQUIV_FILES := $(EQUIV_SCRIPT) tools/remove_ports.py

# Mapping of a small module onto a library, and the equivalence of two combinational modules,
# with the placeholders in braces filled in by the calling script
SPARE_MAP_COMMAND = $(SYNTH) --top {top} --lib {lib} --threads 4 -o {out} {source}
COMBINATIONAL_PROVE_COMMAND = $(EQUIV) {golden} {candidate} --top {top} --top2 {top2} --lib {lib} --paired --threads 4
MASKED_PROVE_COMMAND = $(EQUIV) {golden} {candidate} --top {top} --top2 {top2} --paired --report {report} --threads 8 --wall {timeout}

# Views and pictures come from the open tools
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash -threads $(THREADS)

# The GDS is merged by KLayout
GDS_RUN = klayout -zz -r flow/gds.py

# Synthesis warns of a constraint that failed or matched nothing (SDC-002), and the build stops on it
SYNTH_FATAL := SDC-002

# Stop early when a tool of this layer is missing
tool-check:
	@for tool in $(SYNTH) $(PNR) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "error: $$tool is not installed"; exit 1; }; \
	done
