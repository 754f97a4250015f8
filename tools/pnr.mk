# Place and route tool
# The stage scripts in flow/ are plain OpenROAD Tcl; this is the only place that names the tool.
PNR ?= laypnr
PNR_RUN = $(PNR) -no_splash -threads $(THREADS) -exit

# The tree builder spends skew on timing unless a limit bounds it. At 60 ps (the aim at SS) the
# release 1.4 floorplan came out with 48.3 ps of skew over the flops and 5,857 hold buffers; at 30
# ps, 43.3 ps and 5,094. In ps.
CTS_MAX_SKEW ?= 30
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW)

# CI stops on anything that the tool drops or guesses, such as a constraint that matches nothing.
# Allowed: the macro Liberty read once a corner (STA-1140), a table missing from one kit library
# (STA-1122), commands that take the first of several corners (STA-1556), and one driving cell set
# on a port pattern that also holds outputs, as the limits give it (STA-9740).
# Exit 1 is let through: it reports the timing and limit checks at the end, which the CI flow meets
# before any repair. A script error or a stop ends with 2 and up.
PNR_ALLOW = STA-1140,STA-1122,STA-1556,STA-9740
PNR_CI_RUN = pnr_ci() { $(PNR) --no-guess --allow $(PNR_ALLOW) -no_splash -threads $(THREADS) -exit "$$@"; \
	[ $$? -le 1 ]; }; pnr_ci
