# Tool commands of the project's own checks

CHECKS_THREADS ?= 3
CHECKS_SIMULATOR = env POPPY=$(POPPY) CHECKS_THREADS=$(CHECKS_THREADS) sh tools/checks_simulate.sh
CHECKS_TIMER = $(LAYPNR) -threads $(CHECKS_THREADS) -exit
