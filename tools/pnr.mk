# layout tool, at most 8 threads, pinned to as many cores
PNR_THREADS := $(shell t=$(THREADS); echo $$(( t < 8 ? t : 8 )))
PNR_CPUS ?= 0-$(shell echo $$(( $(PNR_THREADS) - 1 )))
PNR = taskset -c $(PNR_CPUS) laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_VERSION = laypnr --version
