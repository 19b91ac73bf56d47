# simulator of the project's own checks, called with the testbench's top and its
# files; it runs in four states, so registers start unknown, and netlists run on
# the kit's cell models with their timing paths and checks off
CHECK_THREADS ?= 4
SIMULATE_CHECK = poppy sim -nospecify --threads $(CHECK_THREADS) --top
