# SYNTHESIS
SYNTH         = gatesyn
SYNTH_THREADS = 8
SYNTH_RUN     = $(SYNTH) tools/synth.tcl

# LAYOUT
# Runs repeat exactly only at a fixed thread count.
PNR         = laypnr
PNR_THREADS = 8
# Options of the router's own, which the layout scripts take from this file when it is named.
PNR_HOOKS   = tools/layout_hooks.tcl
PNR_RUN     = LAYOUT_HOOKS=$(PNR_HOOKS) $(PNR) -threads $(PNR_THREADS) -no_splash -exit

# PICTURES
# The layout tool draws no pictures, so OpenROAD itself makes them.
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# SIMULATION
SIM = poppy

# EQUIVALENCE
EQUIV         = eqcheck
EQUIV_THREADS = 8
EQUIV_WALL_S  = 1800
EQUIV_RUN     = SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/eqcheck.sh
