THREADS ?= 8

SYNTH = TMPDIR=/tmp gatesyn
LAYOUT_EXE = $(shell command -v laypnr)
LAYOUT = $(LAYOUT_EXE) -threads $(THREADS) -exit
EQUIV = eqcheck
SIM = poppy
# the layout tool's own bounds on the skew of a clock tree and the slew at its registers
CTS_TOOL_ARGS = -max_skew 70 -max_slew 60 -distance_between_buffers 60 -useful_skew 40
# the post-route hold repair pads only the ends under its margin
ECO_HOLD_TOOL_ARGS = -hold_missed_only

VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit

SYNTH_SCRIPT_FILE = tools/synth.tcl
EQUIV_RUN = tools/equiv.sh
NETLIST_SIM = tools/netlist_sim.sh
BENCH_SIM = tools/bench_sim.sh
