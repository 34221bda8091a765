# SIMULATOR, TIMER AND LAYOUT READER FOR THE PROJECT'S OWN CHECKS
# The check scripts fill in {top}, {files} and {script}, and add plusargs.
CHECK_THREADS ?= 3

# poppy simulates in four states. Netlists run from X on the kit's cell
# models without their specify blocks.
RTL_SIM = poppy sim --threads $(CHECK_THREADS) --top {top} -f {files}
GATE_SIM = poppy sim -nospecify --threads $(CHECK_THREADS) --top {top} -f {files}

# Flat timing and the clock figures use OpenSTA, the timer that the sign-off
# command runs. laypnr took the AXI clock's early and late source latency off
# as reconvergence pessimism, which OpenSTA does not, and so read hold at the
# AXI outputs of the final top 0.58 ns better.
TIMER = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit {script}

# Netlists are written from a stage's DEF.
LAYOUT_READER = openroad -no_init -threads $(CHECK_THREADS) -exit {script}
