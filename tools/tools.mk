# Tool commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

# Run a layout script in batch, at a pinned thread count
PNR_RUN = $(PNR) -no_init -exit -threads $(THREADS)
