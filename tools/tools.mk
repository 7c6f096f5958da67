THREADS ?= 8

SYNTH = TMPDIR=/tmp gatesyn
LAYOUT_EXE = $(shell command -v laypnr)
LAYOUT = $(LAYOUT_EXE) -threads $(THREADS) -exit
EQUIV = eqcheck
SIM = poppy
# the layout tool's own bounds on the skew of a clock tree and the slew at its registers
CTS_TOOL_ARGS = -max_skew 70 -max_slew 60 -distance_between_buffers 60 -useful_skew 40
# the repairs price 1% of the period at 10% of cell area, in place of the tool's 1.2%: at 1.2% they stopped with
# thousands of ends under the margin and 76% of the core free, and tried no dearer steps on a miss over 4%
REPAIR_TOOL_ARGS = -area_per_period 10
# the post-route hold repair pads only the ends under its margin
ECO_HOLD_TOOL_ARGS = -hold_missed_only

VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit

SYNTH_SCRIPT_FILE = tools/synth.tcl
EQUIV_RUN = tools/equiv.sh
NETLIST_SIM = tools/netlist_sim.sh
BENCH_SIM = tools/bench_sim.sh
